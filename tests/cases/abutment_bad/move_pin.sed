/^  PIN reg_addr\[5\]$/,/^  END reg_addr\[5\]$/ s/RECT .*;/RECT  0 60 0.084 60.024 ;/
