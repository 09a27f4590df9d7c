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
  "_063315_", "_063316_", "_063389_", "_063798_",
  "_063799_", "_063800_", "_063801_", "_064040_",
  "_064090_", "_064091_", "_064092_", "_064114_",
  "_064528_", "_064531_", "_064532_", "_064562_",
  "_064563_", "_064564_", "_064566_", "_064567_",
  "_064568_", "_064569_", "_064570_", "_064571_",
  "_064572_", "_064573_", "_064574_", "_064575_",
  "_064658_", "_064659_", "_064660_", "_064661_",
  "_064662_", "_064663_", "_064664_", "_064665_",
  "_064666_", "_064667_", "_064668_", "_064669_",
  "_064670_", "_064671_", "_064814_", "_064815_",
  "_064816_", "_064824_", "_064825_", "_064826_",
  "_064827_", "_064828_", "_064852_", "_064855_",
  "_064867_", "_065571_", "_065572_", "_065573_",
  "_065574_", "_065575_", "_065576_", "_065577_",
  "_065578_", "_065579_", "_065580_", "_065581_",
  "_065582_", "_065583_", "_065590_", "_065606_",
  "_065612_", "_065622_", "_065631_", "_065648_",
  "_065655_", "_065657_", "_065658_", "_065659_",
  "_065660_", "_065662_", "_065663_", "_065664_",
  "_065665_", "_065666_", "_065667_", "_065669_",
  "_065670_", "_065671_", "_065672_", "_065673_",
  "_065674_", "_065675_", "_065676_", "_065677_",
  "_065678_", "_065679_", "_065680_", "_065687_",
  "_065688_", "_065689_", "_065690_", "_065691_",
  "_065692_", "_065693_", "_065694_", "_065695_",
  "_065696_", "_065697_", "_065706_", "_065707_",
  "_065761_", "_065777_", "_065799_", "_065800_",
  "_065801_", "_065802_", "_065803_", "_065804_",
  "_065805_", "_065806_", "_065807_", "_065808_",
  "_065809_", "_065810_", "_065945_", "_065946_",
  "_065947_", "_068236_", "_068237_", "_068267_",
  "_068908_", "_068911_", "_068913_", "_068917_",
  "_068922_", "_068923_", "_069183_", "_069184_",
  "_069185_", "_069186_", "_069196_", "_069199_",
  "_069201_", "_070175_", "_070176_", "_082702_",
  "_082703_", "_082911_", "_082930_", "_082932_",
  "_082933_", "_082934_", "_082935_", "_082936_",
  "_082937_", "_082938_", "_082939_", "_082940_",
  "_082941_", "_082942_", "_082943_", "_082952_",
  "_082954_", "_082956_", "_082957_", "_082958_",
  "_082959_", "_083122_", "_083202_", "_083203_",
  "_083692_", "_083693_", "_083694_", "_083695_",
  "_083704_", "_083735_", "_083740_", "_083741_",
  "_083764_", "_083787_", "_083809_", "_083810_",
  "_083811_", "_083812_", "_083813_", "_083814_",
  "_083832_", "_083855_", "_083856_", "_083857_",
  "_083858_", "_083859_", "_084079_", "_084081_",
  "_084082_", "_084083_", "_084084_", "_084085_",
  "_084130_", "_084132_", "_084133_", "_084168_",
  "_084301_", "_084305_", "_084306_", "_084307_",
  "_084308_", "_084309_", "_084310_", "_084311_",
  "_084312_", "_084785_", "_084843_", "_084872_",
  "_084873_", "_084882_", "_084883_", "_084941_",
  "_084945_", "_085013_", "_085014_", "_085015_",
  "_085016_", "_085017_", "_085018_", "_085019_",
  "_085020_", "_085021_", "_085022_", "_085023_",
  "_085024_", "_085025_", "_085026_", "_085060_",
  "_085061_", "_085323_", "_085324_", "_085454_",
  "_085455_", "_085536_", "_085537_", "_085539_",
  "_085540_", "_085603_", "_085604_", "_085611_",
  "_085612_", "_086934_", "_090301_", "_090302_",
  "_090303_", "_090304_", "_090305_", "_090306_",
  "_090307_", "_090308_", "_090309_", "_090310_",
  "_090637_", "_090838_", "_090839_", "_091086_",
  "_091087_", "_091088_", "_091089_", "_091090_",
  "_091156_", "_091157_", "_091158_", "_091159_",
  "_091160_", "_091161_", "_091162_", "_091163_",
  "_091164_", "_091167_", "_091168_", "_091169_",
  "_091170_", "_091171_", "_091174_", "_091175_",
  "_091176_", "_091177_", "_091178_", "_091179_",
  "_091180_", "_091181_", "_091182_", "_091183_",
  "_091184_", "_091185_", "_091186_", "_091187_",
  "_091188_", "_091189_", "_091190_", "_091191_",
  "_091192_", "_091193_", "_091194_", "_091195_",
  "_091196_", "_091197_", "_091198_", "_091199_",
  "_091200_", "_091227_", "_091420_", "_091521_",
  "_091527_", "_091528_", "_091529_", "_091530_",
  "_092869_", "_092870_", "_092871_", "_092872_",
  "_092873_", "_092874_", "_092875_", "_092876_",
  "_092877_", "_092878_", "_092879_", "_092880_",
  "_092881_", "_092882_", "_092883_", "_092884_",
  "_092885_", "_092899_", "_092900_", "_092901_",
  "_092902_", "_092903_", "_092904_", "_092905_",
  "_092953_", "_092954_", "_093003_", "_093004_",
  "_093284_", "_093285_", "_093286_", "_093438_",
  "_093439_", "_093729_", "_094216_", "_094217_",
  "_094218_", "_094219_", "_094220_", "_094221_",
  "_094222_", "_094223_", "_094224_", "_094225_",
  "_094226_", "_094229_", "_094737_", "_096191_",
  "_096192_", "_096193_", "_096194_", "_096195_",
  "_096196_", "_096200_", "_096264_", "_096265_",
  "_096266_", "_096267_", "_096268_", "_096269_",
  "_096270_", "_096271_", "_096272_", "_096273_",
  "_096274_", "_096275_", "_096276_", "_096277_",
  "_096278_", "_096279_", "_096280_", "_096281_",
  "_096282_", "_096283_", "_096284_", "_096285_",
  "_096286_", "_096287_", "_096288_", "_096289_",
  "_096290_", "_096291_", "_096292_", "_096293_",
  "_096294_", "_096295_", "_096296_", "_096297_",
  "_096298_", "_096299_", "_096302_", "_096303_",
  "_096304_", "_096305_", "_096417_", "_096418_",
  "_096956_", "_096957_", "_096959_", "_096960_",
  "_096961_", "_096962_", "_096963_", "_096964_",
  "_096965_", "_096966_", "_096967_", "_096968_",
  "_096969_", "_096970_", "_096971_", "_096972_",
  "_096973_", "_097197_", "_097475_", "_097609_",
  "_098912_", "_098913_", "_098914_", "_098915_",
  "_098916_", "_098917_", "_098918_", "_098919_",
  "_098920_", "_098921_", "_098922_", "_098923_",
  "_098924_", "_098925_", "_098926_", "_098927_",
  "_098928_", "_098929_", "_098977_", "_099248_",
  "_099249_", "_099250_", "_099251_", "_099252_",
  "_099253_", "_100259_", "_100260_", "_100261_",
  "_100262_", "_100263_", "_100264_", "_100265_",
  "_100266_", "_100270_", "_100271_", "_100282_",
  "_100299_", "_100300_", "rebuffer10", "rebuffer11",
  "rebuffer12", "rebuffer13", "rebuffer13243", "rebuffer13244",
  "rebuffer13245", "rebuffer13501", "rebuffer13556", "rebuffer14",
  "rebuffer16963", "rebuffer1705", "rebuffer1706", "rebuffer1708",
  "rebuffer1710", "rebuffer1711", "rebuffer18", "rebuffer19",
  "rebuffer1909", "rebuffer21", "rebuffer25", "rebuffer32",
  "rebuffer35", "rebuffer38", "rebuffer5484", "rebuffer5520",
  "rebuffer8191", "rebuffer8192", "rebuffer8890", "rebuffer8891",
  "rebuffer8892", "rebuffer9", "rebuffer9755", "remap16093",
  "remap16094", "remap16095",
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
