#!/bin/sh
# Hold repair rounds of the ECO. Arguments: the input stage and the name of the result.
set -e
input=$1
result=$2
dir=$RESULT_DIR
for round in 1 2 3 4; do
    repaired=0
    for mode in func shift; do
        output=7_2_r${round}_$mode
        rm -f $dir/$output.misses
        INPUT=$input OUTPUT=$output MODE=$mode $PINNED $LAYPNR -exit eco/repair.tcl > $dir/$output.log 2>&1 \
            || { tail -20 $dir/$output.log; exit 1; }
        sh tools/check_log.sh $dir/$output.log
        misses=$(cat $dir/$output.misses)
        echo "round $round $mode: $misses ends miss"
        [ "$misses" -eq 0 ] && continue
        STAGE=$output RESULT_DIR=$dir $PINNED openroad -exit -no_init -threads 1 flow/extract.tcl > $dir/${output}_extract.log 2>&1 \
            || { tail -20 $dir/${output}_extract.log; exit 1; }
        input=$output
        repaired=1
    done
    if [ $repaired -eq 0 ]; then
        for suffix in odb def v spef; do cp $dir/$input.$suffix $dir/$result.$suffix.new; done
        for suffix in odb def v spef; do mv $dir/$result.$suffix.new $dir/$result.$suffix; done
        echo "$result: $input, after $round rounds"
        exit 0
    fi
done
echo "hold still missed after 4 rounds"
exit 1
