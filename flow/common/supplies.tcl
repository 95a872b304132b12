# Supply connections of new cells

# Connect the supply pins of buffers that placement and repair add
global_connect
