# Registers of release 1.0 whose next state the patch changes: the read data
# bits that carry the ID version (now 0x02) and STATUS.CORE_DROPPED.
u_ahb.ahb_hrdata[8]
u_ahb.ahb_hrdata[9]
u_ahb.ahb_hrdata[10]
