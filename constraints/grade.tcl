# Speed grade of the core clock

# Take the core period and the core port budgets, in ps, from the mode's
# variables, or else from the environment that the flow sets. A missing one
# stops the read, since no grade is a safe default.
foreach name {CORE_PERIOD STATUS_BUDGET CONFIG_BUDGET FRAME_BUDGET EGRESS_BUDGET} {
    if {[info exists ::$name]} {
        set grade($name) [set ::$name]
    } elseif {[info exists ::env($name)]} {
        set grade($name) $::env($name)
    } else {
        error "speed grade: $name is set neither as a variable nor in the environment"
    }
    if {![string is double -strict $grade($name)] || $grade($name) <= 0} {
        error "speed grade: $name is '$grade($name)', not a time in ps"
    }
}
set core_period $grade(CORE_PERIOD)
