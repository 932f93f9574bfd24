373.7
