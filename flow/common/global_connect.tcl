# Supply connections

# Join the supply pins of cells added since the power grid was built
global_connect
