# Mission-mode constraints without a driving cell, for the lane's timing views.
set ::lane_views 1
source [file join [file dirname [info script]] chest_lane.func.sdc]
