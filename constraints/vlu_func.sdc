# Bukoba-VLU functional mode

set clk_period 1250
set pclk_period 10000
set scan_shift 0

# Port budgets from the mean clock arrival
set budget(dispatch) 560
set budget(vrf) 625
set budget(l1) 810
set budget(fill) 690
set budget(apb) 4000
set budget(scan_clk) [expr {0.4 * $clk_period}]
set budget(scan_pclk) [expr {0.4 * $pclk_period}]
set budget(reset_clk) [expr {0.4 * $clk_period}]
set budget(reset_pclk) [expr {0.4 * $pclk_period}]

source [file join [file dirname [info script]] vlu_common.sdc]
