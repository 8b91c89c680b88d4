set imr_mode func
set imr_scan_free 1
source [file join [file dirname [info script]] imr_common.sdc]
