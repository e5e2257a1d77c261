# ==============================================================================
# modes.tcl: both of sign-off's modes in one timing session
# ==============================================================================
# The flow repairs the functional mode, on the scenes slow and fast. Its final figures time
# scan shift too, on shift_slow and shift_fast, from the same views and wires, as sign-off
# times it one corner at a time: the held inputs' hold in shift depends on the scan clock's
# way from its pin through the bypass mux (shift hold -39.7 ps at SS and -37.2 ps at FF in
# sign-off's run on top route 6, against +2.6 ps of functional hold at the flow's fast corner).

# The views of each corner, as platform.tcl and read.tcl read them. Each file must have been
# read, so that a change there can't leave a scene short of cells.
proc corner_views {corner} {
    set tag [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt $::vt_names {
        foreach group {AO_@_#_nldm_211120.lib.gz INVBUF_@_#_nldm_220122.lib.gz
                       OA_@_#_nldm_211120.lib.gz SIMPLE_@_#_nldm_211120.lib.gz
                       SEQ_@_#_nldm_220123.lib} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt # $tag] $group]
        }
    }
    foreach macro $::macros { lappend files $::platform/lib/NLDM/$macro.lib }
    lappend files [dict get [list slow $::env(SLICE_LIB_SLOW) fast $::env(SLICE_LIB_FAST)] $corner]
    lappend files [dict get {slow views/pll_core_ss.lib fast views/pll_core_ff.lib} $corner]

    set read {}
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} { dict set read [file normalize [[$libraries next] filename]] 1 }
    $libraries finish
    foreach name $files {
        if {![dict exists $read [file normalize $name]]} { error "modes: $name was not read" }
    }
    return $files
}

# The first mode named takes the place of the default one and drops its constraints, so the
# constraints are read again after this.
proc define_modes {} {
    set slow [corner_views slow]
    set fast [corner_views fast]
    set_mode func
    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow
    define_scene shift_fast -mode shift -liberty $fast
    set_mode func
    set ::both_modes 1
}

# The constraints pick the port budgets' reference pins as they are read, so each stage reads
# them again once the clock wires are estimated or extracted.
proc read_constraints {} {
    if {![info exists ::both_modes]} {
        read_sdc constraints/inr_top.sdc
        return
    }
    foreach mode {func shift} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode constraints/inr_top.sdc
    }
    unset ::env(SIGNOFF_MODE)
    set_mode func
}
