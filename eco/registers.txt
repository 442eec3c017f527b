# registers whose next state the patch changes; the cones of their inputs are taken from the new netlist
# (registers that keep their cone and gain an OR term are listed in or_patches.txt)
u_abort_cause.*
