#!/bin/bash
# The antenna check (scripts/antenna_check.sh) on the layouts of
# tests/antenna/cases.py: it must fail on a plate without a diode and on one
# whose diode joins it only through Metal2, and pass on one whose diode
# joins it on Metal1.
set -uo pipefail
out=build/tests/antenna
rm -rf "$out"
mkdir -p "$out"
"${PYTHON_EXE:-/opt/eda/bin/python3}" tests/antenna/cases.py "$out" || { echo "FAIL cases not written"; exit 1; }

failed=0
for case in plate:fail diode_m1:pass diode_m2:fail; do
    name=${case%%:*}
    expected=${case##*:}
    scripts/antenna_check.sh "$out/$name.gds" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    # A failure counts only where the check found markers
    if [ $status -eq 0 ] && grep -q '^PASS ' "$out/$name.log"; then
        result=pass
    elif [ $status -ne 0 ] && grep -q -E '^[1-9][0-9]* markers in ' "$out/$name.log"; then
        result=fail
    else
        result=broken
    fi
    if [ "$result" = "$expected" ]; then
        echo "PASS $name: the check ends in $result, as it must ($(grep -E 'markers in ' "$out/$name.log"))"
    else
        echo "FAIL $name: the check ends in $result, where it must $expected"
        tail -n 20 "$out/$name.log"
        failed=1
    fi
done
exit $failed
