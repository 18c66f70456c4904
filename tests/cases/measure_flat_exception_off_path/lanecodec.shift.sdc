# The top's shift constraints as they stand
source [file join [file dirname [info script]] .. .. .. constraints lanecodec.shift.sdc]
