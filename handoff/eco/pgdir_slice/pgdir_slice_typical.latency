144.6
