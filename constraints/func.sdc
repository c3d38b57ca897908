# =============================================================================
# func.sdc  -  functional mode of dibang_rwv
# =============================================================================

set ::constraint_mode func
source [file join [file dirname [info script]] dibang_rwv.sdc]
