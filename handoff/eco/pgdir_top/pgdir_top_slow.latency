373.8
