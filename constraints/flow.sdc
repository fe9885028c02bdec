# functional budgets for the flow from the clock tree on
source [file join [file dirname [file normalize [info script]]] func.sdc]

# scan enable
# The functional mode holds scan_en at 0, which hides the shift paths into
# the SI pins from hold repair. The flow releases it, so that every shift
# path is repaired too. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports scan_en]

# scan_mode stays at 0. It only selects the reset synchronizer bypass, and
# released it would time rst_n and presetn to the ready outputs against the
# functional output budgets, paths that exist only in the shift mode.
