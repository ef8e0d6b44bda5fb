#!/bin/bash
# Detailed route of the ECO's hold buffers, with a retry for DRT-1231.
# Usage: eco_route.sh ECO_TCL, with BUILD_DIR and THREADS from make.
#
# An incremental detailed route of the routed block can stop with
#   [ERROR DRT-1231] Pin <instance>/<pin> does not have access point
# on a net that no edit touched. Each such stop appends the pin to eco_route_pins.txt,
# and the route session, which takes the wires off those pins' nets before it routes,
# runs again from the database that the shift session wrote. Any other failure, a stop
# that names no pin, a pin named twice, or a stop after the last try fails the stage.
set -o pipefail
tries=4
pins=$BUILD_DIR/eco_route_pins.txt
: > "$pins"
rm -f "$BUILD_DIR/eco.odb"
for try in $(seq 1 $tries); do
    log=$BUILD_DIR/logs/eco_route_$try.log
    if ECO_MODE=route QT_QPA_PLATFORM=offscreen openroad -no_init -exit "$1" 2>&1 | tee "$log"; then
        if [ -f "$BUILD_DIR/eco.odb" ] && grep -q '^shift after the ECO' "$log"; then
            echo "eco_route: routed in try $try, $(wc -l < "$pins") pins retried"
            exit 0
        fi
        echo "eco_route: try $try ended without the routed database" >&2
        exit 1
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "eco_route: try $try failed, and not with DRT-1231" >&2
        exit 1
    fi
    if grep -qxF -- "$pin" "$pins"; then
        echo "eco_route: DRT-1231 again on $pin after its net was routed anew" >&2
        exit 1
    fi
    echo "eco_route: try $try stopped with DRT-1231 on $pin; its net is routed anew in the next try"
    echo "$pin" >> "$pins"
done
echo "eco_route: still DRT-1231 after $tries tries" >&2
exit 1
