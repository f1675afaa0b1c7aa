# ------------------------------------------------------------------
# validator_repeater.patch  Far loads of net12576 behind two spare inverters
# ------------------------------------------------------------------

# The names are those of the routed block of trial s2 (runs/eco.rst,
# section 22). The inverter beside the far loads is listed first, so that
# it takes a spare of the cluster next to them.
net   eco_repeat_mid
net   eco_repeat_far
gate  eco_repeat_far_inv   INVx1  A=eco_repeat_mid  Y=eco_repeat_far
gate  eco_repeat_near_inv  INVx1  A=net12576        Y=eco_repeat_mid
move  _097159_/A1  net12576  eco_repeat_far
move  _097116_/A1  net12576  eco_repeat_far
move  _097071_/A1  net12576  eco_repeat_far
