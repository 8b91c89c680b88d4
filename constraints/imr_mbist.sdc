set imr_mode mbist
source [file join [file dirname [info script]] imr_common.sdc]
