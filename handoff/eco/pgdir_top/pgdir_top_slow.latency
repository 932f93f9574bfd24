374.6
