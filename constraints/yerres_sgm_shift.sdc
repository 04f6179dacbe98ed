set ::sdc_mode shift
source [file join [file dirname [info script]] yerres_sgm.sdc]
