# Spare setup slack goes to area and power in timed placement and repair.
set_opt_config -spend_slack 1
