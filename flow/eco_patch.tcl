# Carrier lock bits of the dwell-log record on spare cells, as a metal-only change of release 1.3.
# The AO22 takes the held record bit on both B pins, which saves a tie cell: a tie that gains a
# connection would join the netlist as a new cell.
# Each row is one pin of a spare or of an existing cell and the net it goes to: a net found
# through a pin of release 1.3's layout ({pin INSTANCE PIN}), or a new net ({new NAME}) that
# takes its driver from the row of that output.

# Spares by role
set eco_spares {
    pilot_lock_buffer   spare_6_5_inv_0
    frame_locked_buffer spare_8_7_inv_0
    record_made_inverse spare_9_7_inv_0
    record_made_buffer  spare_9_7_inv_1
    lock_prev           spare_11_9_flop_0
    lock_lost           spare_11_9_flop_1
    lock_lost_now       spare_11_9_oai21_0
    lock_lost_next_n    spare_11_9_nand3_0
    lock_lost_next      spare_11_9_inv_0
    record_35           spare_11_9_mux_0
    record_34_inverse   spare_11_9_aoi21_0
    record_34           spare_11_9_inv_1
}

# The record's register bits and the clock leaf that drives them
set record_34_reg {u_acq.u_hop_schedule.dlog_record[34]$_DFFE_PP_}
set record_35_reg {u_acq.u_hop_schedule.dlog_record[35]$_DFFE_PP_}
set record_leaf [list pin $record_35_reg CLK]

# Pilot lock, from the carrier's lock register near the lock detector
set eco_connections [list \
    pilot_lock_buffer   A   {pin u_car.u_lock.lock$_DFFE_PP_ QN} \
    pilot_lock_buffer   Y   {new eco_pilot_lock} \
    frame_locked_buffer A   {pin u_acq.u_frame_flywheel.locked$_DFFE_PP_ QN} \
    frame_locked_buffer Y   {new eco_frame_locked} \
    record_made_inverse A   {pin u_acq.u_hop_schedule.dlog_valid$_DFF_P_ D} \
    record_made_inverse Y   {new eco_record_made_n} \
    record_made_buffer  A   {new eco_record_made_n} \
    record_made_buffer  Y   {new eco_record_made} \
    lock_prev           CLK $record_leaf \
    lock_prev           D   {new eco_pilot_lock} \
    lock_prev           QN  {new eco_lock_prev_n} \
    lock_lost           CLK $record_leaf \
    lock_lost           D   {new eco_lock_lost_next} \
    lock_lost           QN  {new eco_lock_lost_n} \
    lock_lost_now       A1  {new eco_lock_prev_n} \
    lock_lost_now       A2  {new eco_pilot_lock} \
    lock_lost_now       B   {new eco_lock_lost_n} \
    lock_lost_now       Y   {new eco_lock_lost_now} \
    lock_lost_next_n    A   {pin _126947_ B} \
    lock_lost_next_n    B   {new eco_frame_locked} \
    lock_lost_next_n    C   {new eco_lock_lost_now} \
    lock_lost_next_n    Y   {new eco_lock_lost_next_n} \
    lock_lost_next      A   {new eco_lock_lost_next_n} \
    lock_lost_next      Y   {new eco_lock_lost_next} \
    record_35           A1  {new eco_record_made} \
    record_35           A2  {new eco_pilot_lock} \
    record_35           B1  [list pin $record_35_reg D] \
    record_35           B2  [list pin $record_35_reg D] \
    record_35           Y   {new eco_record_35} \
    record_34_inverse   A1  {new eco_record_made} \
    record_34_inverse   A2  {new eco_lock_lost_now} \
    record_34_inverse   B   [list pin $record_34_reg D] \
    record_34_inverse   Y   {new eco_record_34_n} \
    record_34           A   {new eco_record_34_n} \
    record_34           Y   {new eco_record_34} \
    $record_35_reg      D   {new eco_record_35} \
    $record_34_reg      D   {new eco_record_34} \
]

# Registers of the new RTL that the spares stand for, with the function each row gives. The
# stage checks that these are the registers whose next state differs between the layout and
# the new RTL.
set eco_registers {
    u_acq.u_hop_schedule.lock_prev       lock_prev
    u_acq.u_hop_schedule.lock_lost       lock_lost
    u_acq.u_hop_schedule.dlog_record[34] record_34
    u_acq.u_hop_schedule.dlog_record[35] record_35
}
