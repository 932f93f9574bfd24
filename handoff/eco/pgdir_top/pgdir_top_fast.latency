254.9
