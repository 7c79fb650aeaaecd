# Bukoba-VLU scan shift mode

set clk_period 10000
set pclk_period 10000
set scan_shift 1

# Give every port 40% of the shift period
foreach interface {dispatch vrf l1 fill apb scan_clk scan_pclk reset_clk reset_pclk} {
    set budget($interface) [expr {0.4 * $clk_period}]
}

source [file join [file dirname [info script]] vlu_common.sdc]
