--- a/model/caledonia_model.py
+++ b/model/caledonia_model.py
@@ -115,7 +115,7 @@
     flow_label: int = 0
     hop_limit: int = 64
     mig_req: bool = False
-    reserved: int = 0
+    ack_periodic: bool = False
 
     @classmethod
     def from_word(cls, word: int) -> "QpContext":
@@ -130,7 +130,7 @@
                    flow_label=bits(word, 117, 98),
                    hop_limit=bits(word, 125, 118),
                    mig_req=bool(bits(word, 126, 126)),
-                   reserved=bits(word, 127, 127))
+                   ack_periodic=bool(bits(word, 127, 127)))
 
     def to_word(self) -> int:
         return (self.next_psn
@@ -144,7 +144,7 @@
                 | self.flow_label << 98
                 | self.hop_limit << 118
                 | int(self.mig_req) << 126
-                | self.reserved << 127)
+                | int(self.ack_periodic) << 127)
 
     @property
     def mtu(self) -> int:
@@ -337,10 +337,11 @@
     closing = where in (LAST, ONLY)
     solicited = (closing and request.solicited
                  and request.kind in (SEND, SEND_IMMEDIATE, WRITE_IMMEDIATE))
+    ack_request = closing or (context.ack_periodic and descriptor.psn & 0xF == 0xF)
     flags = int(solicited) << 7 | int(context.mig_req) << 6 | pad << 4
     bth = (struct.pack(">BBH", descriptor.opcode, flags, context.pkey)
            + struct.pack(">I", context.destination_qp & 0xFFFFFF)
-           + struct.pack(">I", int(closing) << 31 | descriptor.psn))
+           + struct.pack(">I", int(ack_request) << 31 | descriptor.psn))
     extra = b""
     if request.is_write and where in (FIRST, ONLY):
         extra += struct.pack(">QII", request.remote_address, request.rkey, request.length)
