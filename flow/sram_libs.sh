#!/bin/sh
# =============================================================================
# sram_libs.sh  -  run-time copies of the SRAM Liberty files
# =============================================================================

# The kit's SRAM Liberty gives the limit of A_DOUT as 6.4e-14 in a library
# whose unit is the picofarad, so that no load meets it. The copies carry
# 0.064 pF, the end of the pin's own load table.
set -e
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
out=${1:-build/flow/lib}
mkdir -p "$out"
for corner in slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C; do
    sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' \
        "$FLOW_HOME/platforms/ihp-sg13g2/lib/${sram}_$corner.lib" > "$out/${sram}_$corner.lib.tmp"
    if cmp -s "$out/${sram}_$corner.lib.tmp" "$out/${sram}_$corner.lib"; then
        rm "$out/${sram}_$corner.lib.tmp"
    else
        mv "$out/${sram}_$corner.lib.tmp" "$out/${sram}_$corner.lib"
    fi
done
