# The tree builder matches the top's free tree to the lanes' insertion delay, so only the gated
# branches move.
set balance_reference free
