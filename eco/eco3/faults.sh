#!/bin/sh
# ------------------------------------------------------------------
# faults.sh  Faults planted in release 1.3's fix
# ------------------------------------------------------------------

# Usage: faults.sh NAME, from the project's root, once make has applied
# the patches. Release 1.1's faults are planted by its own script in this
# copy of the RTL. Each fault is one change, and the script fails when
# the line to change is not found.

set -eu

rtl=build/eco3/rtl
walker=$rtl/mmu_walker_if.sv
request="assign refill_req_valid = head_live \&\& !mnt_busy \&\& !config_flush \&\& !config_pending;"

case "$1" in
    fix_left_out)
        file=$walker
        edit="s/$request/assign refill_req_valid = head_live \&\& !mnt_busy;/" ;;
    flush_cycle_dropped)
        file=$walker
        edit="s/$request/assign refill_req_valid = head_live \&\& !mnt_busy \&\& !config_pending;/" ;;
    write_cycle_dropped)
        file=$walker
        edit="s/$request/assign refill_req_valid = head_live \&\& !mnt_busy \&\& !config_flush;/" ;;
    busy_dropped)
        file=$walker
        edit="s/$request/assign refill_req_valid = head_live \&\& !config_flush \&\& !config_pending;/" ;;
    polarity_inverted)
        file=$walker
        edit="s/$request/assign refill_req_valid = head_live \&\& !mnt_busy \&\& !config_flush \&\& config_pending;/" ;;
    written_without_reset|dropped_counts_as_written|ready_while_busy|busy_never_set|bank_bit_stuck|any_done_clears|write_toggle_stuck|done_counts_as_written)
        FAULT_RTL=$rtl exec sh eco/eco1/faults.sh "$1" ;;
    *)
        echo "faults.sh: no fault $1" >&2
        exit 1 ;;
esac

sed "$edit" "$file" > "$file.fault"
if cmp -s "$file" "$file.fault"; then
    echo "faults.sh: $1 changed nothing in $file" >&2
    exit 1
fi
mv "$file.fault" "$file"
