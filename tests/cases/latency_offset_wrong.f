+offset=4
