# Matrix engine, flow constraints

set mxe_mode flow
source [file join [file dirname [info script]] mxe_common.sdc]
