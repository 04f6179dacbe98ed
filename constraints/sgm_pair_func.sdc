set ::sdc_mode func
source [file join [file dirname [info script]] sgm_pair.sdc]
