# Trial of the ECO stage: its setup floor raised above what the routed
# layout reads, so that the stage must repair (make eco-floor-trial)
if {[info exists ::env(ECO_TRIAL_BASE_HOOKS)] && $::env(ECO_TRIAL_BASE_HOOKS) ne ""} {
    source $::env(ECO_TRIAL_BASE_HOOKS)
}
set eco(setup_floor) $::env(ECO_TRIAL_SETUP_FLOOR)
set eco(setup_margin) [expr {$eco(setup_floor) + 5}]
