255.2
