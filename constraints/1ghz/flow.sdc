# ------------------------------------------------------------------
# flow.sdc  Functional constraints of the 1.0 GHz grade with scan enable free
# ------------------------------------------------------------------

source [file join [file dirname [info script]] func.sdc]

# Scan enable is left free so that hold repair also sees the shift
# paths into the scan inputs. Its own paths are timed in neither mode,
# because each mode holds it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
