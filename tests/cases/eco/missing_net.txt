net eco_no_such_net
