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
