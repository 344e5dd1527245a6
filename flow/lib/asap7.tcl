if {[info exists ::env(PLATFORM_DIR)]} {
    set ::platform $::env(PLATFORM_DIR)
} else {
    set ::platform $::env(FLOW_HOME)/platforms/asap7
}

set ::thresholds {R L SL}
set ::memories {fakeram_256x128 fakeram_256x64}

proc read_asap7_lefs {} {
    set lef $::platform/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt $::thresholds {
        read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $::memories {
        read_lef $lef/$memory.lef
    }
}

# corner is ss (setup and hold), tt (views) or ff (hold); the memories have a typical view only
proc asap7_liberty_files {corner} {
    set nldm $::platform/lib/NLDM
    set process [dict get {ss SS tt TT ff FF} $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $nldm/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
        lappend files $nldm/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach memory $::memories {
        lappend files $nldm/$memory.lib
    }
    return $files
}

proc read_asap7_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [asap7_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5 at 19.
proc set_asap7_wire_rc {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc make_asap7_tracks {top_layer} {
    make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

    # seven horizontal M2 tracks in every 0.27 um row, off the rails
    foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
    }

    make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
    make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
    if {$top_layer eq "M5"} {
        return
    }
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
    if {$top_layer eq "M6"} {
        return
    }
    make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
}
