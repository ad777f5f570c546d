/^set_clock_uncertainty /d
