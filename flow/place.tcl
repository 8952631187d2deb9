# Cells added by the resizer join the supply nets here, so that the placed
# database already has every supply pin connected.
global_connect
