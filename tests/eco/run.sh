#!/bin/bash
# The ECO's wiring tool on a hand-written DEF: held shapes, encoder calls, and a comparison that must pass on
# a DEF in which only the listed net moved and fail on one in which another net moved. Then the gate on the
# router's check (eco/route_markers.py) on hand-written reports, the boxes that the check covers, and held
# nets kept as regular wiring.
set -uo pipefail
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_wires
out=build/tests/eco
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
mkdir -p $out
status=0
check() {
    if grep -qF -- "$2" "$1"; then echo "PASS   $3"; else echo "FAIL   $3: '$2' not in $1"; status=1; fi
}

# HELD NETS
python3 eco/def_wires.py hold $cases/start.def --route $cases/route.txt --lef $lef --out $out/held.def || status=1
check $out/held.def "SPECIALNETS 3 ;" "two nets held beside VSS"
check $out/held.def "+ FIXED + RECT M4 ( 528 1887 ) ( 552 2658 )" "M4 segment with no extension at the pin"
check $out/held.def "+ FIXED + RECT M3 ( 612 756 ) ( 630 1908 )" "M3 segment with half-width extensions"
check $out/held.def "+ FIXED M2 0 ( 621 765 ) VIA23_1_3_36_36" "block via at its point"
check $out/held.def "+ FIXED + RECT M2 ( 598 756 ) ( 621 774 )" "patch on M2"
check $out/held.def "+ FIXED + RECT M3 ( 1692 676 ) ( 1710 679 )" "patch of odd height on M3"
check $out/held.def "    - out ( hold Y ) ( load A ) + USE SIGNAL ;" "the ECO's net keeps its pins and loses its wires"

# ENCODER CALLS
python3 eco/def_wires.py encode $cases/start.def --route $cases/route.txt --out $out/wires.tcl || status=1
check $out/wires.tcl "\$encoder addPoint 1899 765 15" "point with its extension"
check $out/wires.tcl "\$encoder newPath [\$tech findLayer M1] ROUTED" "path of a via"

# COMPARISON
if python3 eco/def_wires.py compare $cases/start.def --final $cases/final_ok.def --route $cases/route.txt --lef $lef; then
    echo "PASS   only the ECO's net moved: accepted"
else
    echo "FAIL   only the ECO's net moved: refused"; status=1
fi
if python3 eco/def_wires.py compare $cases/start.def --final $cases/final_bad.def --route $cases/route.txt --lef $lef; then
    echo "FAIL   another net moved: accepted"; status=1
else
    echo "PASS   another net moved: refused as expected"
fi
# CHECK BOXES
printf 'in\nmid\nout\n' > $out/route_all.txt
python3 eco/def_wires.py bbox $cases/start.def --route $out/route_all.txt --margin 10 --clusters > $out/boxes.txt || status=1
if [ "$(cat $out/boxes.txt)" = "$(printf '530 755 631 2668\n791 683 1711 703\n1889 755 2791 775')" ]; then
    echo "PASS   one check box a net when no boxes overlap"
else
    echo "FAIL   one check box a net when no boxes overlap: $(tr '\n' ';' < $out/boxes.txt)"; status=1
fi
python3 eco/def_wires.py bbox $cases/start.def --route $out/route_all.txt --margin 100 --clusters > $out/boxes.txt || status=1
check $out/boxes.txt "440 593 2881 2758" "overlapping boxes merged into one"
python3 eco/def_wires.py bbox $cases/start.def --route $out/route_all.txt --margin 100 --clusters --tile 1200 \
    > $out/tiles.txt || status=1
if [ "$(cat $out/tiles.txt)" = "$(printf '440 593 1353 1775\n440 1575 1353 2758\n1153 593 2167 1775\n1967 593 2881 1775')" ]; then
    echo "PASS   a large box cut into tiles, the two that no wire reaches left out"
else
    echo "FAIL   a large box cut into tiles: $(tr '\n' ';' < $out/tiles.txt)"; status=1
fi
printf 'out\nnone\n' > $out/route_missing.txt
if python3 eco/def_wires.py bbox $cases/start.def --route $out/route_missing.txt --clusters; then
    echo "FAIL   a box for a net that is not in the DEF: accepted"; status=1
else
    echo "PASS   a box for a net that is not in the DEF: refused as expected"
fi

# ROUTE MARKERS
markers=tests/cases/eco_markers
rm -f $out/regular.txt
if python3 eco/route_markers.py $markers/bad.rpt --route $markers/route.txt --count 3 --regular $out/regular.txt; then
    echo "FAIL   a corner marker against a held net: accepted"; status=1
else
    echo "PASS   a corner marker against a held net: refused as expected"
fi
check $out/regular.txt "mid" "the held net of the corner marker is listed to stay regular wiring"
if python3 eco/route_markers.py $markers/ok.rpt --route $markers/route.txt --count 2; then
    echo "PASS   markers within the ECO's net or between held nets: accepted"
else
    echo "FAIL   markers within the ECO's net or between held nets: refused"; status=1
fi
if python3 eco/route_markers.py $markers/garbled.rpt --route $markers/route.txt; then
    echo "FAIL   a report with an unread marker: accepted"; status=1
else
    echo "PASS   a report with an unread marker: refused as expected"
fi
if python3 eco/route_markers.py $markers/ok.rpt --route $markers/route.txt --count 5; then
    echo "FAIL   a marker count that the report does not match: accepted"; status=1
else
    echo "PASS   a marker count that the report does not match: refused as expected"
fi

# HELD NETS KEPT AS REGULAR WIRING
python3 eco/def_wires.py hold $cases/start.def --route $cases/route.txt --lef $lef --regular $out/regular.txt \
    --out $out/held_regular.def || status=1
check $out/held_regular.def "SPECIALNETS 2 ;" "one net held beside VSS"
check $out/held_regular.def "    - mid ( driver Y ) ( hold A ) + USE SIGNAL
      + ROUTED M2 ( 801 693 ) ( 1701 * )" "the listed net keeps its regular wiring"
if python3 eco/def_wires.py encode $cases/start.def --route $cases/route.txt --out $out/wires_regular.tcl \
    --regular $out/regular.txt --held $out/held_regular.def; then
    echo "PASS   the regular net came back unchanged: accepted"
else
    echo "FAIL   the regular net came back unchanged: refused"; status=1
fi
sed 's/+ ROUTED M2 ( 801 693 )/+ ROUTED M2 TAPER ( 801 693 )/' $out/held_regular.def > $out/held_taper.def
if python3 eco/def_wires.py encode $cases/start.def --route $cases/route.txt --out $out/wires_taper.tcl \
    --regular $out/regular.txt --held $out/held_taper.def > $out/encode_taper.txt; then
    check $out/encode_taper.txt "1 of them came back with the same points and vias but without some TAPER flags" \
        "the regular net came back without its TAPER: accepted and listed"
else
    echo "FAIL   the regular net came back without its TAPER: refused"; status=1
fi
if python3 eco/def_wires.py encode $cases/final_bad.def --route $cases/route.txt --out $out/wires_bad.tcl \
    --regular $out/regular.txt --held $out/held_regular.def; then
    echo "FAIL   the router moved a regular net: accepted"; status=1
else
    echo "PASS   the router moved a regular net: refused as expected"
fi
echo "out" > $out/regular_bad.txt
if python3 eco/def_wires.py hold $cases/start.def --route $cases/route.txt --lef $lef --regular $out/regular_bad.txt \
    --out $out/held_bad.def; then
    echo "FAIL   a net both to route and to keep: accepted"; status=1
else
    echo "PASS   a net both to route and to keep: refused as expected"
fi
exit $status
