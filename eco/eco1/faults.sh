#!/bin/sh
# ------------------------------------------------------------------
# faults.sh  Faults planted in the patched RTL's new logic
# ------------------------------------------------------------------

# Usage: faults.sh NAME, from the project's root, once make has applied
# the patch. Each fault is one change to the release 1.1 logic, and the
# script fails when the line to change is not found.

set -eu

rtl=${FAULT_RTL:-build/eco1/rtl}

case "$1" in
    written_without_reset)
        file=$rtl/mmu_walker_if.sv
        edit="s/assign inject_written = inject_landed \&\& bank_refill_written\[inject_bank\] \&\& !reset;/assign inject_written = inject_landed \&\& bank_refill_written[inject_bank];/" ;;
    dropped_counts_as_written)
        file=$rtl/mmu_walker_if.sv
        edit="s/assign inject_written = inject_landed \&\& bank_refill_written\[inject_bank\] \&\& !reset;/assign inject_written = inject_landed \&\& !reset;/" ;;
    ready_while_busy)
        file=$rtl/mmu_walker_if.sv
        edit="s/assign inject_ready = inject_arm \&\& inject_done_toggle == inject_done_seen \&\& !inject_busy;/assign inject_ready = inject_arm \&\& inject_done_toggle == inject_done_seen;/" ;;
    busy_never_set)
        file=$rtl/mmu_walker_if.sv
        edit="s/^      inject_busy <= 1'b1;/      inject_busy <= 1'b0;/" ;;
    bank_bit_stuck)
        file=$rtl/mmu_walker_if.sv
        edit="s/^      inject_bank       <= refill_req_bank;/      inject_bank       <= {refill_req_bank[1], 1'b0};/" ;;
    any_done_clears)
        file=$rtl/mmu_axi_regs.sv
        edit="s/^  assign inject_current = inject_done_write == inject_write_toggle;/  assign inject_current = 1'b1;/" ;;
    write_toggle_stuck)
        file=$rtl/mmu_axi_regs.sv
        edit="s/^      inject_write_toggle <= !inject_write_toggle;/      inject_write_toggle <= inject_write_toggle;/" ;;
    done_counts_as_written)
        file=$rtl/mmu_bank.sv
        edit="s/^  assign refill_written = install_valid;/  assign refill_written = refill_writing;/" ;;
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
