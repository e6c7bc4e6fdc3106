set utilization_target half
