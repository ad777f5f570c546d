/^  PIN reg_wdata\[3\]$/,/^  END reg_wdata\[3\]$/ s/RECT .*;/RECT  20 6.288 20.084 6.312 ;/
