include = "signoff/kokyu_lin.limits.toml"
design = "$design"

# The release's own bench runs on the patched RTL with -D design=eco/design_release_bench.json.
[vars]
design = "eco/design.json"

[files]
synth = "build/eco/synth/kokyu_lin.v"
def = "build/eco/back/6_final.def"
gds = "build/eco/back/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kokyu_lin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokyu_lin_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MUTANTS

[[mutants.keep]]
module = "fakeram_256x64"
reason = "the SRAM's simulation model stands for the macro; its unknown-value checks are its function"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word addressed, protection is not used, and no register has bits above 19"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_q", "u_apb_cdc.ack_q"]
reason = "request and acknowledge levels of the APB four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_apb_cdc.u_adc_reset_sync.stage1_q"]
modes = ["func"]
reason = "the clk_adc reset is also seen in clk_apb, through a plain two-flop chain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write_q", "u_apb_slave.req_addr_q", "u_apb_slave.req_wdata_q"]
to = ["u_apb_cdc.cmd_write_q", "u_apb_cdc.cmd_addr_q", "u_apb_cdc.cmd_wdata_q"]
reason = "the command word is held while the request is high and loaded through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rsp_rdata_q", "u_reg_file.rsp_error_q"]
to = ["u_apb_slave.rdata_q", "u_apb_slave.rsp_error_q"]
reason = "the response is held while the acknowledge is high and loaded when the synchronized acknowledge rises"

# SIZE OF THE CHANGE
# Bounds from the planned change: 1,708 cells of the changed cones and new registers, with room
# for the repair buffers that their placement needs; no cell of the release moves.

[[goal]]
figure = "cells_added"
max = 3500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7500

# FROZEN LAYOUT

[frozen]
start = "build/back/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the release's cones of the 27 register inputs whose logic changed, and hangs its 254 new registers on leaf nets of the release's clock tree"
# BEGIN GENERATED EXCEPTIONS (scripts/eco_frozen.py write)
except = [
  "u_reg_file.dead_band_q*",
  "u_reg_file.scale_hold_q*",
  "u_sequencer.act_dead_band_q*",
  "u_sequencer.act_quiet_q*",
  "u_sequencer.act_scale_hold_q*",
  "u_sequencer.cub_threshold_q*",
  "u_sequencer.cub_total_q*",
  "u_sequencer.lin_threshold_q*",
  "u_sequencer.lin_total_q*",
  "u_sequencer.nxt_dead_band_q*",
  "u_sequencer.nxt_quiet_q*",
  "u_sequencer.nxt_scale_hold_q*",
  "_11712_",
  "_11713_",
  "_11714_",
  "_11715_",
  "_11716_",
  "_11717_",
  "_11719_",
  "_11720_",
  "_11723_",
  "_11724_",
  "_11725_",
  "_11726_",
  "_11727_",
  "_11728_",
  "_11729_",
  "_11731_",
  "_11732_",
  "_11734_",
  "_11735_",
  "_11736_",
  "_11737_",
  "_11738_",
  "_11739_",
  "_11740_",
  "_11741_",
  "_11742_",
  "_11748_",
  "_11756_",
  "_11757_",
  "_11761_",
  "_11763_",
  "_11959_",
  "_11960_",
  "_11961_",
  "_11962_",
  "_11963_",
  "_11964_",
  "_11965_",
  "_11966_",
  "_11967_",
  "_11968_",
  "_11970_",
  "_11971_",
  "_11972_",
  "_11973_",
  "_11974_",
  "_11975_",
  "_11976_",
  "_11977_",
  "_11978_",
  "_11979_",
  "_11980_",
  "_11981_",
  "_11982_",
  "_11983_",
  "_11984_",
  "_11985_",
  "_11986_",
  "_11987_",
  "_11988_",
  "_11989_",
  "_11990_",
  "_11991_",
  "_11992_",
  "_11993_",
  "_11994_",
  "_11995_",
  "_11996_",
  "_11997_",
  "_11998_",
  "_11999_",
  "_12000_",
  "_12001_",
  "_12002_",
  "_12003_",
  "_12004_",
  "_12005_",
  "_12007_",
  "_12008_",
  "_12009_",
  "_12010_",
  "_12011_",
  "_12012_",
  "_12013_",
  "_12014_",
  "_12015_",
  "_12016_",
  "_12017_",
  "_12018_",
  "_12019_",
  "_12020_",
  "_12021_",
  "_12022_",
  "_12023_",
  "_12024_",
  "_12025_",
  "_12026_",
  "_12027_",
  "_12028_",
  "_12029_",
  "_12030_",
  "_12031_",
  "_12032_",
  "_12033_",
  "_12034_",
  "_12035_",
  "_12036_",
  "_12037_",
  "_12038_",
  "_12039_",
  "_12040_",
  "_12041_",
  "_12042_",
  "_12043_",
  "_12044_",
  "_12045_",
  "_12046_",
  "_12047_",
  "_12048_",
  "_12049_",
  "_12050_",
  "_12051_",
  "_12052_",
  "_12053_",
  "_12054_",
  "_12055_",
  "_12056_",
  "_12057_",
  "_12058_",
  "_12059_",
  "_12060_",
  "_12061_",
  "_12062_",
  "_12063_",
  "_12064_",
  "_12065_",
  "_12066_",
  "_12067_",
  "_12068_",
  "_12069_",
  "_12070_",
  "_12072_",
  "_12073_",
  "_12074_",
  "_12075_",
  "_12076_",
  "_12077_",
  "_12079_",
  "_12080_",
  "_12081_",
  "_12082_",
  "_12083_",
  "_12084_",
  "_12085_",
  "_12086_",
  "_12087_",
  "_12088_",
  "_12089_",
  "_12090_",
  "_12091_",
  "_12092_",
  "_12093_",
  "_12094_",
  "_12095_",
  "_12096_",
  "_12097_",
  "_12098_",
  "_12099_",
  "_12100_",
  "_12101_",
  "_12102_",
  "_12103_",
  "_12104_",
  "_12106_",
  "_12107_",
  "_12108_",
  "_12109_",
  "_12110_",
  "_12111_",
  "_12112_",
  "_12113_",
  "_12114_",
  "_12115_",
  "_12116_",
  "_12117_",
  "_12118_",
  "_12119_",
  "_12120_",
  "_12121_",
  "_12122_",
  "_12123_",
  "_12124_",
  "_12125_",
  "_12126_",
  "_12127_",
  "_12128_",
  "_12129_",
  "_12130_",
  "_12131_",
  "_12132_",
  "_12133_",
  "_12134_",
  "_12135_",
  "_12136_",
  "_12137_",
  "_12138_",
  "_12139_",
  "_12140_",
  "_12141_",
  "_12142_",
  "_12143_",
  "_12144_",
  "_12145_",
  "_12146_",
  "_12147_",
  "_12148_",
  "_12149_",
  "_12150_",
  "_12151_",
  "_12152_",
  "_12153_",
  "_12154_",
  "_12155_",
  "_12156_",
  "_12157_",
  "_12158_",
  "_12159_",
  "_12160_",
  "_12161_",
  "_12162_",
  "_12163_",
  "_12164_",
  "_12165_",
  "_12166_",
  "_12167_",
  "_12168_",
  "_12169_",
  "_12170_",
  "_12171_",
  "_12172_",
  "_12173_",
  "_12174_",
  "_12175_",
  "_12176_",
  "_12177_",
  "_12178_",
  "_12179_",
  "_12180_",
  "_12181_",
  "_12182_",
  "_12183_",
  "_12184_",
  "_12185_",
  "_12186_",
  "_12187_",
  "_12188_",
  "_12189_",
  "_12190_",
  "_12191_",
  "_12192_",
  "_12193_",
  "_12194_",
  "_12294_",
  "_12295_",
  "_12296_",
  "_12297_",
  "_12298_",
  "_12299_",
  "_12300_",
  "_12301_",
  "_12302_",
  "_12303_",
  "_12304_",
  "_12305_",
  "_12306_",
  "_12307_",
  "_12308_",
  "_12309_",
  "_12310_",
  "_12311_",
  "_12312_",
  "_12313_",
  "_12314_",
  "_12315_",
  "_12316_",
  "_12317_",
  "_12318_",
  "_12319_",
  "_12320_",
  "_12321_",
  "_12322_",
  "_12323_",
  "_12324_",
  "_12325_",
  "_12326_",
  "_12327_",
  "_12328_",
  "_12329_",
  "_12330_",
  "_12331_",
  "_12332_",
  "_12333_",
  "_12334_",
  "_12335_",
  "_12336_",
  "_12337_",
  "_12338_",
  "_12339_",
  "_12340_",
  "_12341_",
  "_12342_",
  "_12343_",
  "_12344_",
  "_12345_",
  "_12346_",
  "_12347_",
  "_12348_",
  "_12349_",
  "_12350_",
  "_12351_",
  "_12352_",
  "_12353_",
  "_12354_",
  "_12355_",
  "_12356_",
  "_12357_",
  "_12358_",
  "_12359_",
  "_12360_",
  "_12361_",
  "_12362_",
  "_12363_",
  "_12364_",
  "_12365_",
  "_12366_",
  "_12367_",
  "_12368_",
  "_12369_",
  "_12370_",
  "_12371_",
  "_12372_",
  "_12373_",
  "_12374_",
  "_12375_",
  "_12376_",
  "_12377_",
  "_12378_",
  "_12379_",
  "_12380_",
  "_12381_",
  "_12382_",
  "_12383_",
  "_12384_",
  "_12385_",
  "_12386_",
  "_12387_",
  "_12388_",
  "_12389_",
  "_12390_",
  "_12391_",
  "_12392_",
  "_12393_",
  "_12394_",
  "_12395_",
  "_12396_",
  "_12397_",
  "_12398_",
  "_12399_",
  "_12400_",
  "_12401_",
  "_12402_",
  "_12403_",
  "_12404_",
  "_12405_",
  "_12406_",
  "_12407_",
  "_12408_",
  "_12409_",
  "_12410_",
  "_12411_",
  "_12412_",
  "_12413_",
  "_12414_",
  "_12415_",
  "_12416_",
  "_12417_",
  "_12418_",
  "_12419_",
  "_12420_",
  "_12421_",
  "_12422_",
  "_12505_",
  "_12506_",
  "_12507_",
  "_12508_",
  "_12509_",
  "_12510_",
  "_12511_",
  "_12512_",
  "_12513_",
  "_12514_",
  "_12515_",
  "_12516_",
  "_12517_",
  "_12518_",
  "_12519_",
  "_12520_",
  "_12521_",
  "_12522_",
  "_12523_",
  "_12524_",
  "_12525_",
  "_12526_",
  "_12527_",
  "_12528_",
  "_12529_",
  "_12530_",
  "_12541_",
  "_12542_",
  "_12543_",
  "_12544_",
  "_12545_",
  "_12546_",
  "_12547_",
  "_12548_",
  "_12549_",
  "_12550_",
  "_12551_",
  "_12552_",
  "_12553_",
  "_12554_",
  "_12555_",
  "_12556_",
  "_12557_",
  "_12558_",
  "_12559_",
  "_12560_",
  "_12561_",
  "_12562_",
  "_12563_",
  "_13469_",
  "_13470_",
  "_13471_",
  "_13472_",
  "_13473_",
  "_13474_",
  "_13475_",
  "_13476_",
  "_13477_",
  "_13478_",
  "_13479_",
  "_13638_",
  "_13639_",
  "_13640_",
  "_13641_",
  "_13642_",
  "_13643_",
  "_13644_",
  "_13657_",
  "_13658_",
  "_13659_",
  "_13660_",
  "_13661_",
  "_13662_",
  "_13663_",
  "_13664_",
  "_13665_",
  "_13666_",
  "_13667_",
  "_13778_",
  "_13779_",
  "_13780_",
  "_13781_",
  "_13782_",
  "_13783_",
  "_13784_",
  "_13786_",
  "_13787_",
  "_13788_",
  "_13789_",
  "_13790_",
  "_13791_",
  "_13792_",
  "_13793_",
  "_13794_",
  "_13795_",
  "_13796_",
  "_13797_",
  "_13798_",
  "_13799_",
  "_13800_",
  "_13801_",
  "_13802_",
  "_13803_",
  "_13804_",
  "_13805_",
  "_13806_",
  "_13807_",
  "_13808_",
  "_13809_",
  "_13810_",
  "_13811_",
  "_13812_",
  "_13813_",
  "_13814_",
  "_13815_",
  "_13816_",
  "_13817_",
  "_13818_",
  "_13819_",
  "_13820_",
  "_13821_",
  "_13822_",
  "_13823_",
  "_13824_",
  "_13825_",
  "_13826_",
  "_13827_",
  "_13828_",
  "_13829_",
  "_13830_",
  "_13831_",
  "_13832_",
  "_13833_",
  "_13834_",
  "_13835_",
  "_13836_",
  "_13837_",
  "_13839_",
  "_13840_",
  "_13841_",
  "_13842_",
  "_13843_",
  "_13844_",
  "_13845_",
  "_13846_",
  "_13847_",
  "_13848_",
  "_13849_",
  "_13850_",
  "_13851_",
  "_13852_",
  "_13853_",
  "_13854_",
  "_16651_",
  "_18271_",
  "_18272_",
  "_18273_",
  "_18275_",
  "_18434_",
  "_18435_",
  "_18436_",
  "_18437_",
  "_18438_",
  "_18439_",
  "_18440_",
  "_18441_",
  "_18442_",
  "_18443_",
  "_18444_",
  "_18445_",
  "_18446_",
  "_18447_",
  "_18448_",
  "_18449_",
  "_18450_",
  "_18451_",
  "_18452_",
  "_18453_",
  "_18454_",
  "_18455_",
  "_18456_",
  "_18457_",
  "_18458_",
  "_18459_",
  "_18460_",
  "_18461_",
  "_18462_",
  "_18463_",
  "_18464_",
  "_18465_",
  "_18466_",
  "_18467_",
  "_18468_",
  "_18469_",
  "_18470_",
  "_18471_",
  "_18472_",
  "_18473_",
  "_18474_",
  "_18475_",
  "_18476_",
  "_18477_",
  "_18478_",
  "_18479_",
  "_18480_",
  "_18481_",
  "_18482_",
  "_18483_",
  "_18484_",
  "_18485_",
  "_18486_",
  "_18487_",
  "_18488_",
  "_18489_",
  "_18490_",
  "_18491_",
  "_18492_",
  "_18493_",
  "_18494_",
  "_18495_",
  "_18496_",
  "_18497_",
  "_18498_",
  "_18499_",
  "_18500_",
  "_18501_",
  "_18502_",
  "_18503_",
  "_18504_",
  "_18505_",
  "_18506_",
  "_18507_",
  "_18508_",
  "_18509_",
  "_18510_",
  "_18511_",
  "_18512_",
  "_18513_",
  "_18514_",
  "_18515_",
  "_18516_",
  "_18517_",
  "_18518_",
  "_18519_",
  "_18520_",
  "_18521_",
  "_18522_",
  "_18523_",
  "_18524_",
  "_18525_",
  "_18526_",
  "_18527_",
  "_18528_",
  "_18529_",
  "_18530_",
  "_18531_",
  "_18532_",
  "_18533_",
  "_18534_",
  "_18535_",
  "_18536_",
  "_18537_",
  "_18538_",
  "_18539_",
  "_18540_",
  "_18541_",
  "_18542_",
  "_18543_",
  "_18544_",
  "_18545_",
  "_18546_",
  "_18547_",
  "_18548_",
  "_18549_",
  "_18550_",
  "_18551_",
  "_18552_",
  "_18553_",
  "_18554_",
  "_18555_",
  "_18556_",
  "_18557_",
  "_18558_",
  "_18561_",
  "_18562_",
  "_18563_",
  "_18564_",
  "_18565_",
  "_18566_",
  "_18567_",
  "_18568_",
  "_18569_",
  "_18570_",
  "_18571_",
  "_18572_",
  "_18573_",
  "_18574_",
  "_18575_",
  "_18576_",
  "_18577_",
  "_18614_",
  "load_slew3519",
  "load_slew3520",
  "load_slew3521",
  "rebuffer1080",
  "rebuffer1081",
  "rebuffer1082",
  "rebuffer1083",
  "rebuffer1084",
  "rebuffer1085",
  "rebuffer1086",
  "rebuffer1087",
  "rebuffer1088",
  "rebuffer1089",
  "rebuffer1090",
  "rebuffer1091",
  "rebuffer1092",
  "rebuffer1093",
  "rebuffer1094",
  "rebuffer1095",
  "rebuffer1096",
  "rebuffer1097",
  "rebuffer1098",
  "rebuffer1099",
  "rebuffer1100",
  "rebuffer1101",
  "rebuffer1102",
  "rebuffer1103",
  "rebuffer1104",
  "rebuffer1105",
  "rebuffer1106",
  "rebuffer1107",
  "rebuffer1108",
  "rebuffer1109",
  "rebuffer1110",
  "rebuffer1111",
  "rebuffer1130",
  "rebuffer1131",
  "rebuffer1132",
  "rebuffer1133",
  "rebuffer1134",
  "rebuffer1135",
  "rebuffer1136",
  "rebuffer1137",
  "rebuffer1151",
  "rebuffer1268",
  "rebuffer1334",
  "rebuffer1340",
  "rebuffer1341",
  "rebuffer1342",
  "rebuffer1349",
  "rebuffer1351",
  "rebuffer1357",
  "rebuffer2179",
  "rebuffer4895",
  "rebuffer4896",
  "rebuffer4915",
  "rebuffer4916",
  "rebuffer4917",
  "rebuffer4918",
  "rebuffer4919",
  "rebuffer4920",
  "rebuffer4921",
  "rebuffer4922",
  "rebuffer4923",
  "rebuffer4924",
  "rebuffer4925",
  "rebuffer4926",
  "rebuffer4927",
  "rebuffer4928",
  "rebuffer4930",
  "rebuffer4931",
  "rebuffer4932",
  "rebuffer4933",
  "rebuffer4934",
  "rebuffer4935",
  "rebuffer4936",
  "rebuffer4937",
  "rebuffer4938",
  "rebuffer4939",
  "rebuffer4940",
  "rebuffer4941",
  "rebuffer4942",
  "rebuffer4943",
  "rebuffer4944",
  "rebuffer4945",
  "rebuffer4946",
  "rebuffer4947",
  "rebuffer4948",
  "rebuffer4949",
  "rebuffer4952",
  "rebuffer4953",
  "rebuffer5468",
  "rebuffer5470",
]
# END GENERATED EXCEPTIONS

# FAULTS

# one removed cell left out of the frozen-layout exceptions
[[fault]]
name = "short_exception_list"
build = "python3 tests/faults/drop_exception.py signoff/kokyu_lin_eco.toml"
command = "python3 scripts/eco_frozen.py check signoff/kokyu_lin_eco.toml build/eco/back/5_3_eco.removed.txt build/eco/changes.txt"
says = "FAIL the committed exceptions differ"
needs = ["build/eco/back/5_3_eco.removed.txt", "build/eco/changes.txt"]
