298.0
