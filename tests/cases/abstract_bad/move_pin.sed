/^  PIN link_in\[0\]$/,/^  END link_in\[0\]$/ s/RECT .*;/RECT  69.468 6.096 69.552 6.12 ;/
