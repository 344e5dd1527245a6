lassign $argv level netlist
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM

# slow corner, three thresholds
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# macros last, since the first library sets the time unit
lappend libs $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib
if {[info exists ::env(BLOCK_LIBS)]} {
    lappend libs {*}$::env(BLOCK_LIBS)
}
read_liberty $libs

# cells without a scan twin, scan cells, and the weak cells the router is not set up for
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

read_rtl -top $level $sources
if {[info exists ::env(BLACKBOXES)]} {
    foreach module $::env(BLACKBOXES) {
        read_rtl -blackbox $module
    }
}

set_reset_inputs $::env(RESETS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

read_sdc -read_dir constraints -read_dir /opt/signoff constraints/$level/func.sdc
synthesize

report_results
report_cell_usage > [file rootname $netlist].cells.txt
report_checks -path_count 20 > [file rootname $netlist].timing.txt
write_netlist $netlist
