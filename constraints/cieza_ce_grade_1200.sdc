# Cieza-CE speed grade 1.2 GHz
# The core clock period of this grade in ps (LPDDR5X-9600 command clock).
# It is set here and nowhere else: the mode constraints that are read after
# this file take it from core_period.
set core_period 833
