# Spares that ECO 3 used on release 3.2's partition, as flow/metal_eco.tcl wrote them
# (build/eco3/lanecodec_chan/eco/used_spares.txt); the next ECO of release 3.3 reads this list.
spare_01_INVx2_1
spare_02_INVx2_1
spare_05_INVx2_1
spare_06_INVx2_1
spare_07_INVx2_0
spare_10_INVx2_1
spare_11_INVx2_0
spare_12_INVx2_0
spare_15_INVx2_1
spare_16_INVx2_0
spare_17_INVx2_0
spare_18_INVx2_0
