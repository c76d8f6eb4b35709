# The shift mode as the timing views are written from it. A driving cell would count into every arc of a
# view, so the mode's set_driving_cell lines are skipped while it is read. The mode's own file is left as
# it is, since every stage of the top's layout depends on it.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] hsb_top.shift.sdc]
rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
