set ::sdc_mode bist
source [file join [file dirname [info script]] sgm_pair.sdc]
