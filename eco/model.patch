--- a/model/caledonia_model.py
+++ b/model/caledonia_model.py
@@ -114,6 +114,7 @@
     traffic_class: int = 0
     flow_label: int = 0
     hop_limit: int = 64
+    mig_req: bool = False
     reserved: int = 0
 
     @classmethod
@@ -128,7 +129,8 @@
                    traffic_class=bits(word, 97, 90),
                    flow_label=bits(word, 117, 98),
                    hop_limit=bits(word, 125, 118),
-                   reserved=bits(word, 127, 126))
+                   mig_req=bool(bits(word, 126, 126)),
+                   reserved=bits(word, 127, 127))
 
     def to_word(self) -> int:
         return (self.next_psn
@@ -141,7 +143,8 @@
                 | self.traffic_class << 90
                 | self.flow_label << 98
                 | self.hop_limit << 118
-                | self.reserved << 126)
+                | int(self.mig_req) << 126
+                | self.reserved << 127)
 
     @property
     def mtu(self) -> int:
@@ -334,7 +337,7 @@
     closing = where in (LAST, ONLY)
     solicited = (closing and request.solicited
                  and request.kind in (SEND, SEND_IMMEDIATE, WRITE_IMMEDIATE))
-    flags = int(solicited) << 7 | pad << 4
+    flags = int(solicited) << 7 | int(context.mig_req) << 6 | pad << 4
     bth = (struct.pack(">BBH", descriptor.opcode, flags, context.pkey)
            + struct.pack(">I", context.destination_qp & 0xFFFFFF)
            + struct.pack(">I", int(closing) << 31 | descriptor.psn))
