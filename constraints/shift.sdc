# =============================================================================
# shift.sdc  -  scan shift mode of dibang_rwv
# =============================================================================

set ::constraint_mode shift
source [file join [file dirname [info script]] dibang_rwv.sdc]
