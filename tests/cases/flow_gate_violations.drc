violation type: Short
	srcs: net:n1 net:n2
	bbox = (10.0000, 10.0000) - (10.0200, 10.0200) on Layer M4
