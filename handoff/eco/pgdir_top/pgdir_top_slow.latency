375.2
