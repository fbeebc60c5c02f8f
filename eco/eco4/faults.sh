#!/bin/sh
# ------------------------------------------------------------------
# faults.sh  Faults planted in release 1.6's assertion
# ------------------------------------------------------------------

# Usage: faults.sh NAME, from the project's root, once make has applied
# the patches. Each fault is one change, and the script fails when the
# line to change is not found.

set -eu

rtl=build/eco4/rtl
maint=$rtl/mmu_maint.sv
check="mnt_ack_valid \&\& !\$past(reset_exit) |->"

case "$1" in
    exit_left_out)
        edit="s/$check/mnt_ack_valid |->/" ;;
    exit_one_edge_late)
        edit="s/$check/mnt_ack_valid \&\& !reset_exit |->/" ;;
    exit_from_stage)
        edit="s/$check/mnt_ack_valid \&\& !\$past(reset_stage) |->/" ;;
    *)
        echo "faults.sh: no fault $1" >&2
        exit 1 ;;
esac

sed "$edit" "$maint" > "$maint.fault"
if cmp -s "$maint" "$maint.fault"; then
    echo "faults.sh: $1 changed nothing in $maint" >&2
    exit 1
fi
mv "$maint.fault" "$maint"
