# The flat design's functional exceptions as they stand
source [file join [file dirname [info script]] .. .. .. constraints lanecodec.func.flat.sdc]
