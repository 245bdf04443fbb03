# ID revision of release 1.9 on the layout of release 1.2
# Written by scripts/eco_plan.py from the netlist difference of the two syntheses; make eco-plan
# writes it again and compares
# u_regs.cfg_rdata[8]/D: u_regs._1576_/E takes and2(u_regs._0739_, u_regs._0666_)
use spare_regs_05_and2_0 AND2x2_ASAP7_75t_R spare_regs_05
disconnect spare_regs_05_and2_0 A spare_regs_05_high
connect spare_regs_05_and2_0 A u_regs._0739_
disconnect spare_regs_05_and2_0 B spare_regs_05_high
connect spare_regs_05_and2_0 B u_regs._0666_
create eco_u_regs_cfg_rdata_8_D
connect spare_regs_05_and2_0 Y eco_u_regs_cfg_rdata_8_D
disconnect u_regs._1576_ E u_regs._0739_
connect u_regs._1576_ E eco_u_regs_cfg_rdata_8_D
