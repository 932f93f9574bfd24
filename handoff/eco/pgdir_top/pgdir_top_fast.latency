255.0
