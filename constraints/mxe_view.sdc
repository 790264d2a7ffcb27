# Matrix engine, constraints for the timing views

set mxe_mode func
set mxe_parent_drivers 1
source [file join [file dirname [info script]] mxe_common.sdc]
