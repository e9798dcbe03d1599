# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each sampled only by its domain's reset synchronizer while test_mode is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.reg_req"]
reason = "the APB access request enters clk through the bridge's req synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_ack"]
reason = "the register block's acknowledge returns to pclk through the bridge's ack synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_in_reset"]
reason = "the core's reset state reaches pclk through a synchronizer, so that an access during a core reset ends with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.reg_addr", "u_apb_bridge.reg_write", "u_apb_bridge.reg_wdata"]
reason = "access registers load only while req and the synchronized ack are both low, and the clk side reads them only after its req synchronizer has seen req"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_rdata", "u_regs.reg_err"]
reason = "read data and error are held while ack is high, and pclk reads them only after its ack synchronizer has seen ack"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]"]
reason = "every doorbell is an aligned 32-bit register, so the two low address bits are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_bready"]
reason = "the doorbell master takes every write response at once, so BREADY is always high"

[[allow]]
what = "constant_output"
names = ["m_axi_wdata[5]", "m_axi_wdata[6]", "m_axi_wdata[7]", "m_axi_wdata[8]", "m_axi_wdata[9]",
         "m_axi_wdata[10]", "m_axi_wdata[11]", "m_axi_wdata[12]", "m_axi_wdata[13]", "m_axi_wdata[14]",
         "m_axi_wdata[15]", "m_axi_wdata[16]", "m_axi_wdata[17]", "m_axi_wdata[18]", "m_axi_wdata[19]",
         "m_axi_wdata[20]", "m_axi_wdata[21]", "m_axi_wdata[22]", "m_axi_wdata[23]", "m_axi_wdata[24]",
         "m_axi_wdata[25]", "m_axi_wdata[26]", "m_axi_wdata[27]", "m_axi_wdata[28]", "m_axi_wdata[29]",
         "m_axi_wdata[30]", "m_axi_wdata[31]", "m_axi_wdata[37]", "m_axi_wdata[38]", "m_axi_wdata[39]",
         "m_axi_wdata[40]", "m_axi_wdata[41]", "m_axi_wdata[42]", "m_axi_wdata[43]", "m_axi_wdata[44]",
         "m_axi_wdata[45]", "m_axi_wdata[46]", "m_axi_wdata[47]", "m_axi_wdata[48]", "m_axi_wdata[49]",
         "m_axi_wdata[50]", "m_axi_wdata[51]", "m_axi_wdata[52]", "m_axi_wdata[53]", "m_axi_wdata[54]",
         "m_axi_wdata[55]", "m_axi_wdata[56]", "m_axi_wdata[57]", "m_axi_wdata[58]", "m_axi_wdata[59]",
         "m_axi_wdata[60]", "m_axi_wdata[61]", "m_axi_wdata[62]", "m_axi_wdata[63]"]
reason = "a doorbell value is a 5-bit queue index of a 32-entry queue, zero-extended in its 32-bit half"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits at word addresses, and the byte bits of the address are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes each access at its setup phase on PSEL and holds PREADY low until the access is done, so the access phase needs no PENABLE"

[[allow]]
what = "unread_input"
names = ["rc_sg_data[97]", "rc_sg_data[98]", "rc_sg_data[99]", "rc_sg_data[100]", "rc_sg_data[101]",
         "rc_sg_data[102]", "rc_sg_data[103]", "rc_sg_data[104]", "rc_sg_data[105]", "rc_sg_data[106]",
         "rc_sg_data[107]", "rc_sg_data[108]", "rc_sg_data[109]", "rc_sg_data[110]", "rc_sg_data[111]",
         "rc_sg_data[112]", "rc_sg_data[113]", "rc_sg_data[114]", "rc_sg_data[115]", "rc_sg_data[116]",
         "rc_sg_data[117]", "rc_sg_data[118]", "rc_sg_data[119]", "rc_sg_data[120]", "rc_sg_data[121]",
         "rc_sg_data[122]", "rc_sg_data[123]", "rc_sg_data[124]", "rc_sg_data[125]", "rc_sg_data[126]",
         "rc_sg_data[127]"]
reason = "bits 127:97 of a scatter entry are ignored by the format"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_araddr[2]", "s_axi_araddr[3]", "s_axi_araddr[4]",
         "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]", "s_axi_awaddr[4]"]
reason = "the slave takes only 32-byte beats and aligns each burst's address down to 32 bytes"
