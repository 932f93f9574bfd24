323.1
