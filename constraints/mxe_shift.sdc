# Matrix engine, shift constraints

set mxe_mode shift
source [file join [file dirname [info script]] mxe_common.sdc]
