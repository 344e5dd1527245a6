set level $::env(LEVEL)
set build $::env(BUILD)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

source $flow_dir/lib/asap7.tcl
source $flow_dir/lib/scan.tcl

set_thread_count 8

if {![info exists corners]} {
    set corners {ss ff}
}
read_asap7_lefs
read_asap7_corners $corners

set func_sdc constraints/$level/func.sdc

# repair takes no scan cells, latches or clock gates, nor the cells that synthesis leaves out
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL* DHL*}
