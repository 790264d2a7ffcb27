# Metal revision 1: STATUS bit 4 (drain_wait) and REVISION 0x11

# Existing nets, found by the pin that drives them
set legal       [metal_net remap5769 Y]
set wait_n      [metal_net remap5908 Y]
set main_run    [metal_net rebuffer2284 Y]
set start       [metal_net _44120_ Y]
set start_n     [metal_net _44121_ Y]
set sent_n      [metal_net {u_cdc_status.main_sent$_DFFE_PP_} QN]
set capture     [metal_net _44106_ Y]
set capture_n   [metal_net _44107_ Y]
set read_strobe [metal_net _44027_ Y]
set read_status [metal_net _44033_ Y]
set ring_run    [metal_net rebuffer2339 Y]
set bit4_next   [metal_net _44080_ Y]

# Check what the nets carry before anything moves
metal_expect $legal     remap5769 A _42806_ INVx1
metal_expect $legal     remap5769 B _42831_ AND5x1
metal_expect $wait_n    remap5908 B _42823_ INVx1
metal_expect $main_run  rebuffer2284 A rebuffer2285 INVx1
metal_expect $start     _44120_ C {u_cdc_status.u_acknowledge_sync.q$_DFF_P_} SDFHx1
metal_expect $capture   _44106_ A {u_cdc_status.ring_acknowledge$_DFFE_PP_} SDFHx2
metal_expect $bit4_next _44080_ B1 {u_ring.u_revision.g_bit[4].u_high} TIEHIx1

# Set the sticky bit while a legal COMMIT waits in decode; only rst_n clears it
metal_spare spare_g14_inv1_0 inv1
metal_join spare_g14_inv1_0 A $legal
set legal_n [metal_drive spare_g14_inv1_0 Y metal1_dec_legal_n]

metal_spare spare_g14_nor2_0 nor2
metal_join spare_g14_nor2_0 A $legal_n
metal_join spare_g14_nor2_0 B $wait_n
set event [metal_drive spare_g14_nor2_0 Y metal1_drain_wait_event]

metal_spare spare_g14_flop_0 flop
set sticky_n [metal_net spare_g14_flop_0 QN]
metal_spare spare_g14_inv3_0 inv3
metal_join spare_g14_inv3_0 A $sticky_n
set sticky [metal_drive spare_g14_inv3_0 Y metal1_drain_wait]

metal_spare spare_g14_oa21_0 oa21
metal_join spare_g14_oa21_0 A1 $event
metal_join spare_g14_oa21_0 A2 $sticky
metal_join spare_g14_oa21_0 B $main_run
metal_join spare_g14_flop_0 D [metal_drive spare_g14_oa21_0 Y metal1_drain_wait_next]

# Hold the bit for the crossing while the handshake is idle
metal_spare spare_g09_flop_1 flop
set held_n [metal_net spare_g09_flop_1 QN]
metal_spare spare_ring_inv1_0 inv1
metal_join spare_ring_inv1_0 A $held_n
set held [metal_drive spare_ring_inv1_0 Y metal1_drain_wait_held]

metal_spare spare_ring_ao22_0 ao22
metal_join spare_ring_ao22_0 A1 $start
metal_join spare_ring_ao22_0 A2 $sticky
metal_join spare_ring_ao22_0 B1 $start_n
metal_join spare_ring_ao22_0 B2 $held
metal_join spare_g09_flop_1 D [metal_drive spare_ring_ao22_0 Y metal1_drain_wait_held_next]

# Start a transfer when the bit differs from the held copy, without an XOR spare
metal_spare spare_ring_nand2_0 nand2
metal_join spare_ring_nand2_0 A $sticky
metal_join spare_ring_nand2_0 B $held
set both_n [metal_drive spare_ring_nand2_0 Y metal1_drain_wait_both_n]

metal_spare spare_ring_oa21_0 oa21
metal_join spare_ring_oa21_0 A1 $sticky
metal_join spare_ring_oa21_0 A2 $held
metal_join spare_ring_oa21_0 B $both_n
set changed [metal_drive spare_ring_oa21_0 Y metal1_drain_wait_changed]

metal_spare spare_g00_ao21_0 ao21
metal_join spare_g00_ao21_0 A1 $changed
metal_join spare_g00_ao21_0 A2 $changed
metal_join spare_g00_ao21_0 B $sent_n
metal_move _44119_ C [metal_drive spare_g00_ao21_0 Y metal1_status_send]

# Take the held copy into the ring domain on ring_capture
metal_spare spare_ring_ring_flop_0 ring_flop
set ring_bit_n [metal_net spare_ring_ring_flop_0 QN]
metal_spare spare_g00_inv1_0 inv1
metal_join spare_g00_inv1_0 A $ring_bit_n
set ring_bit [metal_drive spare_g00_inv1_0 Y metal1_drain_wait_ring]

metal_spare spare_g00_ao22_0 ao22
metal_join spare_g00_ao22_0 A1 $capture
metal_join spare_g00_ao22_0 A2 $held
metal_join spare_g00_ao22_0 B1 $capture_n
metal_join spare_g00_ao22_0 B2 $ring_bit
metal_join spare_ring_ring_flop_0 D [metal_drive spare_g00_ao22_0 Y metal1_drain_wait_ring_next]

# Read it as STATUS bit 4, behind the ring reset like the other read terms
metal_spare spare_g00_nand2_0 nand2
metal_join spare_g00_nand2_0 A $read_strobe
metal_join spare_g00_nand2_0 B $read_status
set read_n [metal_drive spare_g00_nand2_0 Y metal1_status_read_n]

metal_spare spare_g00_nor2_0 nor2
metal_join spare_g00_nor2_0 A $read_n
metal_join spare_g00_nor2_0 B $ring_bit_n
set read_bit [metal_drive spare_g00_nor2_0 Y metal1_status_read_bit4]

metal_spare spare_ring_ao21_0 ao21
metal_join spare_ring_ao21_0 A1 $ring_run
metal_join spare_ring_ao21_0 A2 $read_bit
metal_join spare_ring_ao21_0 B $bit4_next
metal_move _44081_ A1 [metal_drive spare_ring_ao21_0 Y metal1_status_bit4_next]

# Raise the metal revision to 1 by moving bit 0 to its tie-high cell
metal_revision 0 1
