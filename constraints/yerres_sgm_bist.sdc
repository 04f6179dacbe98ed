set ::sdc_mode bist
source [file join [file dirname [info script]] yerres_sgm.sdc]
