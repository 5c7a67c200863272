# ----------------------------------------------------------------------------
# pair_clock.tcl : chip clock arrival at the engines' registers
# ----------------------------------------------------------------------------

# Arrival of a clock's rising edge at a pin, midway between early and late
proc rise_arrival {clock pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "pair_clock: no rising arrival of $clock at [get_full_name $pin] at $corner"
}

# Writes, per corner and clock, the mean arrival at the engines' registers
# from the pair's clock port: the branch to each copy's clock pin, averaged
# over the copies, plus the engine's own mean insertion from its views
proc chip_clock_arrival {file_name} {
    global corners engine_copies core_clock register_clock views_dir engine_cell
    # The clock on each clock port, which the constraints may name apart
    # from the port, or one made here where none is defined yet
    set clocks [list $core_clock $register_clock]
    set trees [dict create]
    foreach port $clocks {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] eq $port} {
                    dict set trees $port [get_name $clock]
                }
            }
        }
        if {![dict exists $trees $port]} {
            create_clock -name $port -period 1000 [get_ports $port]
            dict set trees $port $port
        }
        set_propagated_clock [get_clocks [dict get $trees $port]]
    }

    set file [open $file_name w]
    puts $file "# Mean clock arrival at the engines' registers from the pair's clock ports, ps"
    foreach corner [dict keys $corners] {
        set engine_arrival {}
        source $views_dir/${engine_cell}_$corner.arrival.tcl
        foreach clock $clocks {
            set branch 0.0
            foreach copy $engine_copies {
                set branch [expr {$branch + [rise_arrival [dict get $trees $clock] [get_pins $copy/$clock] $corner]}]
            }
            set branch [expr {$branch / [llength $engine_copies]}]
            set engine [dict get $engine_arrival $corner $clock]
            puts $file [format "dict set chip_arrival %s %-8s %7.1f ;# branch %.1f, engine %.1f" \
                $corner $clock [expr {$branch + $engine}] $branch $engine]
        }
    }
    close $file
}
