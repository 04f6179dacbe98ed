name,figure,value
sgm_pair,cell_area_um2,660238
sgm_pair,core_area_um2,1.73488e+06
sgm_pair,die_area_um2,1.75747e+06
sgm_pair,hold_slack_ns,-0.139725
sgm_pair,period_ns,8.68
sgm_pair,power_mw,62.9576
sgm_pair,setup_slack_ns,-2.58003
sgm_pair,wire_length_um,2.25166e+06
