# scan capture with both clock pins on the tester clock, for the project's own hold check
set imr_mode capture
source [file join [file dirname [info script]] imr_common.sdc]
