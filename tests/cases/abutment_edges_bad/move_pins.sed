/^  PIN s_in_data\[3\]$/,/^  END s_in_data\[3\]$/ s/RECT .*;/RECT  20 94.32 20.084 94.344 ;/
/^  PIN scan_in\[3\]$/,/^  END scan_in\[3\]$/ s/RECT .*;/RECT  141.588 20 141.606 20.038 ;/
