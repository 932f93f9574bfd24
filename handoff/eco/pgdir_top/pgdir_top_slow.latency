405.9
