# cells added since the power grid was built
global_connect
