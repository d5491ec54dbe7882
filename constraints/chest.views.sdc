# Mission-mode constraints without a driving cell, for the top's timing views.
# The mission-mode file sets the driving cell for every input, and the flow's
# stages read it as it is, so the command is held back while it is read here.
rename set_driving_cell chest_views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] chest.func.sdc]
} finally {
  rename set_driving_cell {}
  rename chest_views_set_driving_cell set_driving_cell
}
