# Planted faults of the project's own checks on the two-engine layout
