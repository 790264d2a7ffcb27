# Matrix engine, func constraints

set mxe_mode func
source [file join [file dirname [info script]] mxe_common.sdc]
