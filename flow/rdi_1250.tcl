# TRIAL
# The released settings, timed against the 800 ps core clock of the grade's constraints.
