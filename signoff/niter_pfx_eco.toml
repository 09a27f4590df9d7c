include = "signoff/niter_pfx_eco.limits.toml"
design = "eco/design.json"

[vars]
frozen = "build/pnr"
eco = "build/eco"

[files]
synth = "$eco/synth/niter_pfx.v"
def = "$eco/pnr/final.def"
gds = "$eco/pnr/final.gds"

[frozen]
start = "$frozen/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new flip-flops, hung on leaves of the clock tree
  "g_lane[0].u_lane.pasid_execute5[0]$_DFF_P_", "g_lane[0].u_lane.pasid_execute5[1]$_DFF_P_", "g_lane[0].u_lane.pasid_privileged5[0]$_DFF_P_", "g_lane[0].u_lane.pasid_privileged5[1]$_DFF_P_",
  "g_lane[1].u_lane.pasid_execute5[0]$_DFF_P_", "g_lane[1].u_lane.pasid_execute5[1]$_DFF_P_", "g_lane[1].u_lane.pasid_privileged5[0]$_DFF_P_", "g_lane[1].u_lane.pasid_privileged5[1]$_DFF_P_",
  "g_lane[2].u_lane.pasid_execute5[0]$_DFF_P_", "g_lane[2].u_lane.pasid_execute5[1]$_DFF_P_", "g_lane[2].u_lane.pasid_privileged5[0]$_DFF_P_", "g_lane[2].u_lane.pasid_privileged5[1]$_DFF_P_",
  "g_lane[3].u_lane.pasid_execute5[0]$_DFF_P_", "g_lane[3].u_lane.pasid_execute5[1]$_DFF_P_", "g_lane[3].u_lane.pasid_privileged5[0]$_DFF_P_", "g_lane[3].u_lane.pasid_privileged5[1]$_DFF_P_",
  "u_regs.g_count[9].g_counter.increment[0]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.increment[1]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.increment[2]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[0]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[10]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[11]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[12]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[13]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[14]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[15]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[16]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[17]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[18]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[19]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[1]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[20]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[21]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[22]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[23]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[24]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[25]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[26]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[27]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[28]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[29]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[2]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[30]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[31]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[3]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[4]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[5]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[6]$_SDFF_PP0_",
  "u_regs.g_count[9].g_counter.value[7]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[8]$_SDFF_PP0_", "u_regs.g_count[9].g_counter.value[9]$_SDFF_PP0_",
  # cells of the old cones left without loads
  "_064772_", "_064773_", "_064774_", "_064775_",
  "_064779_", "_064780_", "_064782_", "_064783_",
  "_064784_", "_064785_", "_064786_", "_064787_",
  "_064788_", "_064789_", "_064790_", "_064791_",
  "_064792_", "_064793_", "_064795_", "_064797_",
  "_064798_", "_064799_", "_064800_", "_064801_",
  "_064817_", "_064818_", "_064819_", "_064820_",
  "_064821_", "_064838_", "_064839_", "_065073_",
  "_065075_", "_065076_", "_065077_", "_065079_",
  "_065080_", "_065081_", "_065082_", "_065083_",
  "_065084_", "_065086_", "_065087_", "_065089_",
  "_065090_", "_065091_", "_065092_", "_065093_",
  "_065094_", "_065097_", "_065098_", "_065099_",
  "_065100_", "_065101_", "_065102_", "_065103_",
  "_065104_", "_065105_", "_065106_", "_065110_",
  "_065165_", "_065177_", "_065178_", "_065179_",
  "_065180_", "_065622_", "_065656_", "_065657_",
  "_065658_", "_065660_", "_065661_", "_065662_",
  "_065839_", "_065840_", "_066123_", "_066124_",
  "_066125_", "_066126_", "_066127_", "_066128_",
  "_066129_", "_066130_", "_066131_", "_066132_",
  "_066133_", "_066134_", "_066135_", "_066136_",
  "_066153_", "_066154_", "_066200_", "_066201_",
  "_066202_", "_066718_", "_068009_", "_068988_",
  "_068989_", "_070062_", "_070063_", "_070064_",
  "_070065_", "_081971_", "_081972_", "_081973_",
  "_081974_", "_082109_", "_082171_", "_082201_",
  "_082205_", "_082206_", "_082207_", "_082208_",
  "_082209_", "_082211_", "_082212_", "_082223_",
  "_082260_", "_082968_", "_082969_", "_082970_",
  "_082971_", "_082972_", "_082973_", "_083050_",
  "_083051_", "_083326_", "_083361_", "_083362_",
  "_083363_", "_083364_", "_085700_", "_085701_",
  "_085702_", "_085703_", "_086075_", "_086120_",
  "_086121_", "_086122_", "_086123_", "_086124_",
  "_086125_", "_086783_", "_086784_", "_086785_",
  "_086786_", "_086793_", "_086794_", "_087011_",
  "_087030_", "_087036_", "_088551_", "_088552_",
  "_088558_", "_089524_", "_089526_", "_089531_",
  "_089532_", "_089536_", "_089539_", "_089540_",
  "_089543_", "_089544_", "_089549_", "_089550_",
  "_089551_", "_089552_", "_089553_", "_089554_",
  "_089562_", "_089563_", "_089564_", "_089565_",
  "_089566_", "_089567_", "_089568_", "_089569_",
  "_089570_", "_089571_", "_089572_", "_089573_",
  "_089574_", "_089575_", "_089576_", "_089577_",
  "_089578_", "_089579_", "_089580_", "_089581_",
  "_089582_", "_089583_", "_089584_", "_089585_",
  "_089586_", "_089587_", "_089588_", "_089589_",
  "_089590_", "_089591_", "_089592_", "_089593_",
  "_089594_", "_089595_", "_089596_", "_089597_",
  "_089598_", "_089599_", "_089600_", "_089601_",
  "_089602_", "_089603_", "_089604_", "_089605_",
  "_089606_", "_089607_", "_089608_", "_089609_",
  "_089610_", "_089611_", "_089612_", "_089613_",
  "_089614_", "_089615_", "_089616_", "_089617_",
  "_089618_", "_089619_", "_089620_", "_089621_",
  "_089622_", "_089623_", "_089624_", "_089625_",
  "_089626_", "_089627_", "_089628_", "_089629_",
  "_089630_", "_089631_", "_089643_", "_089644_",
  "_089645_", "_089647_", "_089648_", "_089649_",
  "_089650_", "_089651_", "_089652_", "_089653_",
  "_089654_", "_089655_", "_089656_", "_089657_",
  "_089658_", "_089659_", "_089660_", "_089661_",
  "_089662_", "_089663_", "_089664_", "_089665_",
  "_089669_", "_089670_", "_089671_", "_089672_",
  "_089673_", "_089674_", "_089675_", "_089676_",
  "_089677_", "_089678_", "_089679_", "_089680_",
  "_089681_", "_089682_", "_089683_", "_089684_",
  "_089685_", "_089686_", "_089687_", "_089688_",
  "_089689_", "_089690_", "_089691_", "_089692_",
  "_089693_", "_089694_", "_089695_", "_089696_",
  "_089697_", "_089698_", "_089699_", "_089700_",
  "_089701_", "_089702_", "_089703_", "_089704_",
  "_089705_", "_089706_", "_089707_", "_089708_",
  "_089709_", "_089710_", "_089711_", "_089712_",
  "_089713_", "_089714_", "_089715_", "_089716_",
  "_089717_", "_089718_", "_089719_", "_089720_",
  "_089721_", "_089722_", "_089723_", "_089724_",
  "_089725_", "_089726_", "_089866_", "_089867_",
  "_089868_", "_089869_", "_089870_", "_089871_",
  "_089872_", "_089873_", "_089874_", "_089875_",
  "_089876_", "_089879_", "_089880_", "_089890_",
  "_089891_", "_092419_", "_092420_", "_093064_",
  "_095056_", "_095060_", "_095061_", "_095500_",
  "_095537_", "_095538_", "_095539_", "_095576_",
  "_095577_", "_095578_", "_095579_", "_095580_",
  "_095581_", "_095586_", "_095587_", "_095588_",
  "_095589_", "_095598_", "_095600_", "_095601_",
  "_095602_", "_095603_", "_095604_", "_095605_",
  "_095606_", "_095607_", "_095608_", "_095609_",
  "_095610_", "_095877_", "_095878_", "_095881_",
  "_095882_", "_095883_", "_095884_", "_095885_",
  "_095886_", "_095887_", "_095888_", "_095889_",
  "_095890_", "_095891_", "_095892_", "_095893_",
  "_095896_", "_096512_", "_096513_", "_096514_",
  "_096515_", "_096516_", "_096517_", "_096520_",
  "_098320_", "_098321_", "_098322_", "_098323_",
  "_098324_", "_098325_", "_098328_", "_098329_",
  "_098330_", "_098353_", "_098354_", "_098361_",
  "_098362_", "_098363_", "_098366_", "_098367_",
  "_098368_", "_098526_", "_098529_", "_098530_",
  "_098531_", "_098532_", "_098533_", "_098534_",
  "_098535_", "_098536_", "_100056_", "rebuffer12342",
  "rebuffer12343", "rebuffer12345", "rebuffer15289", "rebuffer15290",
  "rebuffer1828", "rebuffer1829", "rebuffer1831", "rebuffer19017",
  "rebuffer2033", "rebuffer4784", "rebuffer5672", "rebuffer5697",
  "rebuffer5698", "rebuffer59", "rebuffer6302", "rebuffer6303",
  "rebuffer8318", "rebuffer8415", "rebuffer8424", "rebuffer8425",
  "rebuffer9238", "rebuffer9239", "remap15537", "remap15538",
  "remap15539", "remap15540", "remap15541", "remap16302",
  "remap16303", "remap17095", "remap17096", "remap18457",
  "remap18458", "remap18810", "remap18811", "remap18885",
  "remap18886", "remap18887", "remap18931",
]
reason = "the ECO removes the cells of the old cones that lost their loads, and hangs its new flip-flops (the R5 permissions of each lane and the counter of reason 9) on leaves of the clock tree; its added cells, the spare cells that it wires in and the fill placed again move no frozen cell"


# the ECO's own targets: about 900 cells added (the 724 cells of the copied cones and their repair)
# and 450 removed, no frozen cell moved or resized
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_removed"
max = 900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["flow/niter_pfx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/niter_pfx_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the completer ignores the APB protection attributes, as the interface specifies"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asynchronous at its pin and reaches only the reset synchronizer of its own domain, which samples rst_n on clk at its fall and its rise, and asserts presetn at once and releases it on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req*", "u_regs.ack*", "u_core_reset_sync.stage2*", "u_apb_reset_sync.stage2*"]
reason = "the handshake request and acknowledge and each domain's synchronized reset reach the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr*", "u_apb.wdata*", "u_apb.write*", "u_apb.strb*", "u_regs.rdata*", "u_regs.err*"]
reason = "the access is held stable while the request is high, and the answer while the acknowledge is high, and each is loaded only after its synchronized qualifier"

# the clocks and resets are driven in the functional mode too, like the other south pins
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# the chain ends keep their shift budget in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
