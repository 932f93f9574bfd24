297.9
