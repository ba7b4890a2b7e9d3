# branches balanced about the mean of all registers
set balance_reference registers
