298.6
