set imr_core_period 909
set imr_mbist_en_timed 1
set imr_mode shift
source [file join [file dirname [info script]] imr_common.sdc]
