# Detailed routing

# Iterations of the detailed route. Run r52's route came to 81 violations after its 16th
# iteration, 10 after its 23rd and 3 after its 33rd, and then held at two or three for three
# more hours in "stubborn tiles" iterations of up to 45 minutes each (runs/closure_pass.rst).
# The stage stops after this many iterations and reports what is left, so that a full flow
# and its sign-off fit one working session. Clearing the nets in violation and calling the
# router again does not finish a route: a second detailed_route reroutes the whole design from
# its guides in its first iteration (on the platform's small example, 9 violations after the
# first call became 44 in the second call's first iteration and 16 after its third).
set droute_end_iteration 28
