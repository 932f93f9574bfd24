121.5
