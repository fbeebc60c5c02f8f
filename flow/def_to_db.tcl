# ------------------------------------------------------------------
# def_to_db.tcl  Reads a DEF into a database
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF_FILE)
write_db $::env(DB_FILE)
