# After timing repair after placement

# Connect the supply pins of repair buffers, which are added after the grid
global_connect

