186.2
