275.7
