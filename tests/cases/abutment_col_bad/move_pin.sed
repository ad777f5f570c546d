/^  PIN reg_addr\[5\]$/,/^  END reg_addr\[5\]$/ s/RECT .*;/RECT  30 0 30.084 0.024 ;/
