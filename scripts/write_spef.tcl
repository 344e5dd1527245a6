set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(DATABASE)
set spef $::env(SPEF)

source [file join [file dirname [info script]] .. flow lib asap7.tcl]
set_thread_count 4

read_asap7_lefs
if {$level eq "scad_srf"} {
    read_lef $::env(PART_LEF)
}
read_asap7_corners [list $corner]
read_db $database

# The platform's rules hold a single process model, so every corner gets the
# same resistance and capacitance. The corner only names the file.
# A layout with router faults stops the extraction, so that a short never passes
# unseen into timing. EXTRACT_ARGS can name the option that accepts them.
set extract_args [expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$extract_args
file mkdir [file dirname $spef]
write_spef $spef
