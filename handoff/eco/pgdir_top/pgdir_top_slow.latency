387.1
