# CLOCK NETWORK WALKS
# A clock port reaches its tree through buffers and at most a clock gate and a mux (the
# OCC) or a mux alone (the ring clock mux). These procs follow that structure in the
# database, so the stages need no instance names.
proc passes_clock {inst} {
    set cell [get_cells [$inst getName]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_sink {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    get_property $pin is_register_clock
}

# Gates and muxes that the net reaches through buffers, and the nets passed on the way.
proc clock_stages {net} {
    set stages {}
    set passed {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        lappend passed $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_sink $iterm]} continue
            set inst [$iterm getInst]
            if {[passes_clock $inst]} {
                lappend nets [output_net $inst]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend stages $inst
            }
        }
    }
    list $stages $passed
}

# Nets from the port to the root of its tree, the root last, and the gate and mux passed.
proc clock_path {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set path {}
    set stages {}
    while 1 {
        lassign [clock_stages $net] next passed
        if {[llength $next] != 1} break
        lappend path {*}$passed
        lappend stages [lindex $next 0]
        set net [output_net [lindex $next 0]]
    }
    lappend path $net
    list $path $stages
}

# Nets of the tree below a root, split into trunk nets and leaf nets, and its sinks.
proc tree_below {root} {
    set trunk {}
    set leaves {}
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_sink $iterm]} {
                lappend sinks $iterm
                set leaf 1
            } elseif {[passes_clock [$iterm getInst]]} {
                set next [output_net [$iterm getInst]]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
        if {$leaf} {
            lappend leaves $net
        } else {
            lappend trunk $net
        }
    }
    list $trunk $leaves $sinks
}
