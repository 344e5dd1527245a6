source [file join [file dirname [info script]] .. lib asap7.tcl]

set platform $::platform
set build $::env(BUILD)
set part_views [file join [file dirname $build] srf_part views]

set_thread_count 4
suppress_message STA 1212

read_asap7_lefs
read_lef $part_views/srf_part.lef
read_asap7_corners {ss ff}
foreach corner {ss ff} {
  read_liberty -corner $corner $part_views/srf_part_$corner.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# modes
# In the shift mode tck times every register, and the port budgets count from its mean
# arrival over the whole core tree. The bus and reset inputs then need hold delay that the
# functional mode never asks for, so repair sees the shift mode beside the functional one
# once the trees stand. Its scenes come before its constraints, because the mean arrival
# is taken over the scenes that exist when the file is read.
proc read_functional_mode {} {
    read_sdc constraints/scad_srf/func.sdc
    free_test_inputs core_clk {scan_en scan_in[*]} {scan_in[*]}
    set_propagated_clock [all_clocks]
}

proc add_shift_mode {} {
    set_mode shift
    foreach corner {ss ff} {
        define_scene shift_$corner -mode shift \
            -liberty [concat [asap7_liberty_files $corner] [list $::part_views/srf_part_$corner.lib]]
    }
    read_sdc constraints/scad_srf/shift.sdc
    set_propagated_clock [all_clocks]
    set_mode func
}
