263.3
