# constraints of the layout flow: the functional clocks with every mode pin free
set imr_mode flow
source [file join [file dirname [info script]] imr_common.sdc]
