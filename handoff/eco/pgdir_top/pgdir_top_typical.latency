308.4
