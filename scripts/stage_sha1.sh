#!/bin/bash
# ----------------------------------------------------------------------------
# stage_sha1.sh
# SHA-1 of each flow stage's result, by run
# ----------------------------------------------------------------------------

# Usage: stage_sha1.sh RESULTS_DIR [RESULTS_DIR ...]
# RESULTS_DIR is a run's results/asap7/auriga_ubd/base folder. With two or
# more folders, the first stage whose result differs from the first folder's
# is named at the end. A missing folder, or a folder with none of the
# results, is an error (exit 1).

set -o pipefail

stages="1_2_yosys.v 1_synth.odb
        2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb
        3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb
        4_0_tree.odb 4_1_cts.odb 4_2_shift_hold.odb 4_cts.odb
        5_1_grt.odb 5_2_route.odb 5_2_eco.odb 6_final.odb"

if [ $# -lt 1 ]; then
    echo "usage: $0 RESULTS_DIR [RESULTS_DIR ...]" >&2
    exit 1
fi

for folder in "$@"; do
    if [ ! -d "$folder" ]; then
        echo "$folder: no such folder" >&2
        exit 1
    fi
    found=0
    for stage in $stages; do
        [ -f "$folder/$stage" ] && found=1
    done
    if [ $found = 0 ]; then
        echo "$folder: holds none of the stage results" >&2
        exit 1
    fi
done

# Header: one column a folder, named by the run folder above results/
printf "%-26s" "stage"
for folder in "$@"; do
    run=$(basename "$(dirname "$(dirname "$(dirname "$(dirname "$(readlink -f "$folder")")")")")")
    printf "  %-22s" "$run"
done
printf "\n"

first_difference=""
for stage in $stages; do
    printf "%-26s" "$stage"
    reference=""
    column=0
    for folder in "$@"; do
        column=$((column + 1))
        if [ -f "$folder/$stage" ]; then
            sum=$(sha1sum "$folder/$stage" | cut -c1-12) || { echo "sha1sum failed on $folder/$stage" >&2; exit 1; }
            size=$(stat -c %s "$folder/$stage")
            printf "  %s %9s" "$sum" "$size"
        else
            sum="missing"
            printf "  %-22s" "missing"
        fi
        if [ $column = 1 ]; then
            reference=$sum
        elif [ -z "$first_difference" ] && [ "$sum" != "$reference" ] && [ "$sum" != missing ] && [ "$reference" != missing ]; then
            first_difference=$stage
        fi
    done
    printf "\n"
done

if [ $# -gt 1 ]; then
    echo "first stage that differs from the first folder: ${first_difference:-none}"
fi
