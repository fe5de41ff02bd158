# The sign-off command's timer takes each input of a gate on its own. The
# router's timer by default delays a gate whose inputs switch together, which
# read 5 to 7 ps more on some partition paths in the flat top, so the project's
# own timing checks turn that off to time as sign-off does.
set_joint_inputs 0
