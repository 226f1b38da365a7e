s/^set utilization 0.54$/set utilization 0.60/
