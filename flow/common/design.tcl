# Design loading

# Read the Liberty of every corner
# Cell libraries come before the memories, because the first library read
# sets the session's units (ps and fF) and the memories are in ns and pF.
proc read_libraries {} {
    global cell_liberty macro_liberty block_vts
    define_corners slow fast
    foreach corner {slow fast} {
        foreach vt $block_vts {
            foreach file [dict get $cell_liberty $corner $vt] {
                read_liberty -corner $corner $file
            }
        }
        dict for {macro file} $macro_liberty {
            read_liberty -corner $corner $file
        }
    }
}

# Read the result of a stage and the constraints of a mode
proc load_design {stage {mode func}} {
    global top build_dir threads tech_lef cell_lef macro_lef block_vts sdc_files platform_rc
    set_thread_count $threads

    # Silence the kit's known Liberty faults
    # The RVT fast view is a later release whose XOR, XNOR and half-adder
    # arcs differ from the slow view's (STA-1111), and some SIMPLE cells
    # time from an output pin (STA-1212).
    suppress_message STA 1111
    suppress_message STA 1212
    read_libraries
    if {$stage eq "synth"} {
        read_lef $tech_lef
        foreach vt $block_vts {
            read_lef [dict get $cell_lef $vt]
        }
        dict for {macro file} $macro_lef {
            read_lef $file
        }
        read_verilog $build_dir/synth/$top.v
        link_design $top
    } else {
        read_db $build_dir/$stage/$top.odb
    }
    foreach file [dict get $sdc_files $mode] {
        read_sdc $file
    }
    source $platform_rc
    puts "load_design: $top after $stage, $mode constraints"
}

# Write the result of a stage
proc save_design {stage} {
    global top build_dir
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$top.odb
    puts "save_design: $build_dir/$stage/$top.odb"
}
