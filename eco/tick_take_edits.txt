# TICK HELD FOR A WAITING TIMING ACCESS
# Net _22226_ is the inverse of tick_take in release 1.2's netlist: a nand2
# of the time compare and of a nor3 of writeback_active, the clearing pass
# and the inverse of tick_armed. One a21oi and one inverter of spare group
# 44, beside its loads, build the inverse of
# tick_take && !(firmware_pending && firmware_timing) for the tick's clock
# gate and the write-back.
gate spare_g44_aoi21_0 A1 u_hop.firmware_pending A2 u_hop.firmware_timing B1 _22226_ Y eco_tick_take
gate spare_g44_inv_0 A eco_tick_take Y eco_tick_take_n

# The nand4 that issues a firmware access to the timing table reads
# firmware_pending, firmware_timing and the inverse of tick_take. With the
# fix the tick is never taken while that access waits, so the nand4 reads
# firmware_pending in place of the tick, and the time compare leaves the
# paths into the timing macro's clock gates.
pin _52386_ A _22226_ u_hop.firmware_pending

loads _22226_ eco_tick_take_n 3
