# ======================================================================
# rochlitz_ncm_eco.toml  Sign-off configuration of the late change
# ======================================================================

include = "signoff/rochlitz_ncm.limits.toml"
design = "build/eco/tree/design.json"

# the changed database without its ending, its start and the patched
# netlist; -D layout=PATH or -D start=PATH judges others
[vars]
layout = "build/eco/layout/final"
start  = "build/layout/final"
synth  = "build/eco/synth/rochlitz_ncm.v"

# ---------------------------------------------------------------- files
[files]
synth = "$synth"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/rochlitz_ncm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rochlitz_ncm_shift.sdc"]

# ---------------------------------------------------------------- macros
# the platform's register-file models have the wrong ports, and its
# fakeram models OR each write into the old word
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

# ---------------------------------------------------------------- scan
# The stitched chains start and end at the scan ports in func too, where
# check_setup needs a budget on them; half the period of each chain's
# clock tightens the limits, whose entry for all ports gives none.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["re_tag[0]", "re_tag[1]", "reg_addr[0]", "reg_addr[1]"]
reason = "reserved tag bits and the byte-address bits below a word are ignored by the interface"

# ---------------------------------------------------------------- registers
# As for the frozen design (run 41): the rtl check names the reduction's
# registers in three-dimensional arrays otherwise than the netlist, and the
# equivalence checker proves the unit.
[[retimed]]
registers = ["u_reduce.*"]
reason    = "the check reads the names of the reduction's three-dimensional register arrays otherwise than synthesis writes them; the equivalence checker proves the unit"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
reason = "reset pins are asynchronous and enter a two-flop synchronizer per domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.forward_req", "u_regs.core_ack"]
reason = "four-phase request into clk and acknowledge into ctrl_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.pin_we", "u_regs.pin_addr", "u_regs.pin_wdata"]
reason = "held stable by the controller while the request is high, captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
reason = "held by the core while its acknowledge is high, captured under the synchronized acknowledge"

# ---------------------------------------------------------------- frozen layout
# The exceptions are the 887 cells of the old cones that the sweep
# removed from the frozen database of run 38, copied from the list of
# swept cells in the stage's eco_cones.rpt with brackets escaped as in
# the DEF, so a new frozen layout needs
# the list written again.
[frozen]
start  = "$start.def"
keep   = ["outline", "pins", "pin_order", "placement"]
except = [
    "_134713_", "_135814_", "_135818_", "_135821_", "_135825_", "_135826_",
    "_135832_", "_135837_", "_135843_", "_135847_", "_135853_", "_135857_",
    "_135863_", "_135867_", "_135874_", "_135878_", "_135886_", "_135890_",
    "_135899_", "_135903_", "_135909_", "_135913_", "_135924_", "_135928_",
    "_135934_", "_135938_", "_135948_", "_135952_", "_135965_", "_135968_",
    "_135972_", "_135974_", "_135975_", "_135976_", "_135977_", "_135978_",
    "_135979_", "_135980_", "_135981_", "_135982_", "_135983_", "_135984_",
    "_135985_", "_135986_", "_135987_", "_135988_", "_135989_", "_135990_",
    "_135991_", "_135992_", "_135993_", "_135994_", "_135995_", "_135996_",
    "_135997_", "_136488_", "_136489_", "_136491_", "_136493_", "_136494_",
    "_136496_", "_136499_", "_136501_", "_136504_", "_136506_", "_136509_",
    "_136511_", "_136514_", "_136517_", "_136520_", "_136522_", "_136525_",
    "_136529_", "_136532_", "_136534_", "_136537_", "_136543_", "_136545_",
    "_136546_", "_136548_", "_136551_", "_136556_", "_136559_", "_136564_",
    "_136574_", "_136578_", "_136581_", "_146515_", "_146662_", "_146668_",
    "_146671_", "_146674_", "_146677_", "_146681_", "_146684_", "_146687_",
    "_146690_", "_146693_", "_146696_", "_146699_", "_146702_", "_146705_",
    "_146708_", "_146711_", "_146714_", "_146717_", "_146720_", "_146723_",
    "_146727_", "_146730_", "_146733_", "_146735_", "_146739_", "_146744_",
    "_146746_", "_153965_", "_153968_", "_153969_", "_153970_", "_153971_",
    "_154096_", "_154100_", "_154102_", "_154104_", "_154108_", "_160399_",
    "_160529_", "_160531_", "_164856_", "_164857_", "_164858_", "_164859_",
    "hold21970", "hold25223", "rebuffer3153", "rebuffer3155", "rebuffer3279",
    "rebuffer3427", "rebuffer3429", "rebuffer3431", "rebuffer3605",
    "rebuffer3607", "rebuffer3690", "rebuffer3704", "rebuffer3706",
    "rebuffer3708", "rebuffer3710", "rebuffer3724", "rebuffer3726",
    "rebuffer3728", "rebuffer3767", "rebuffer3789", "rebuffer3791",
    "rebuffer3808", "rebuffer3810", "rebuffer3812", "rebuffer3851",
    "rebuffer3991", "rebuffer3992", "rebuffer6652", "rebuffer6653",
    "rebuffer6654", "rebuffer6659", "rebuffer6660", "rebuffer6661",
    "rebuffer6662", "remap8326", "u_energy.dmrs_word\\[63\\]$_DFF_P__5783",
    "u_energy.sss_word\\[63\\]$_DFF_P__5810", "_103923_", "_104193_",
    "_104194_", "_104195_", "_104197_", "_104198_", "_104199_", "_104200_",
    "_104201_", "_104202_", "_104203_", "_104205_", "_104206_", "_104207_",
    "_104208_", "_104209_", "_104210_", "_104211_", "_104212_", "_104213_",
    "_104214_", "_104215_", "_104216_", "_104217_", "_104218_", "_104219_",
    "_104220_", "_104221_", "_104222_", "_104716_", "_104717_", "_104718_",
    "_104719_", "_104720_", "_104721_", "_104722_", "_104723_", "_104724_",
    "_104725_", "_104726_", "_104727_", "_104728_", "_104729_", "_104730_",
    "_104731_", "_104732_", "_104733_", "_104734_", "_104735_", "_104736_",
    "_104737_", "_104738_", "_104739_", "_104740_", "_104741_", "_104742_",
    "_105118_", "_105119_", "_105122_", "_105123_", "_105124_", "_105125_",
    "_105126_", "_105127_", "_105128_", "_105129_", "_105130_", "_105131_",
    "_105132_", "_105133_", "_105134_", "_105135_", "_105136_", "_105137_",
    "_105138_", "_105139_", "_105140_", "_105141_", "_105142_", "_105143_",
    "_105144_", "_105145_", "_105146_", "_105147_", "_105149_", "_105891_",
    "_105892_", "_105893_", "_105894_", "_105895_", "_105896_", "_105897_",
    "_105898_", "_105899_", "_105900_", "_105901_", "_105902_", "_105903_",
    "_105904_", "_105905_", "_105906_", "_105907_", "_105908_", "_105909_",
    "_105910_", "_105911_", "_105912_", "_105913_", "_105914_", "_105915_",
    "_123873_", "_123882_", "_123890_", "_123899_", "_123907_", "_123923_",
    "_123932_", "_123941_", "_123943_", "_123953_", "_123963_", "_123972_",
    "_135813_", "_135824_", "_135836_", "_135846_", "_135856_", "_135866_",
    "_135877_", "_135889_", "_135902_", "_135912_", "_135927_", "_135937_",
    "_135951_", "_135967_", "_135971_", "_135973_", "_136487_", "_136492_",
    "_136498_", "_136503_", "_136508_", "_136513_", "_136519_", "_136524_",
    "_136531_", "_136536_", "_136544_", "_136550_", "_136558_", "_136563_",
    "_136573_", "_145519_", "_146131_", "_146134_", "_146661_", "_146670_",
    "_146676_", "_146683_", "_146689_", "_146695_", "_146701_", "_146707_",
    "_146713_", "_146719_", "_146729_", "_146734_", "_146743_", "_146745_",
    "_153967_", "_154001_", "_154095_", "_154101_", "_154109_", "_159763_",
    "_159766_", "_160297_", "_160298_", "_160299_", "_160300_", "_160530_",
    "rebuffer3152", "rebuffer3154", "rebuffer3278", "rebuffer3426",
    "rebuffer3428", "rebuffer3430", "rebuffer3604", "rebuffer3606",
    "rebuffer3689", "rebuffer3703", "rebuffer3705", "rebuffer3707",
    "rebuffer3709", "rebuffer3723", "rebuffer3725", "rebuffer3727",
    "rebuffer3766", "rebuffer3788", "rebuffer3790", "rebuffer3807",
    "rebuffer3809", "rebuffer3811", "rebuffer3850", "rebuffer3993",
    "rebuffer6656", "remap6997", "remap7058", "_103922_", "_104715_",
    "_104744_", "_104745_", "_105117_", "_105121_", "_105150_", "_105152_",
    "_105917_", "_123878_", "_123880_", "_123886_", "_123888_", "_123898_",
    "_123906_", "_123920_", "_123922_", "_123929_", "_123931_", "_123940_",
    "_123952_", "_123960_", "_123962_", "_123971_", "_123977_", "_123979_",
    "_135478_", "_135770_", "_135771_", "_135820_", "_135835_", "_135845_",
    "_135855_", "_135865_", "_135876_", "_135888_", "_135901_", "_135911_",
    "_135926_", "_135936_", "_135950_", "_135970_", "_136020_", "_136490_",
    "_136497_", "_136502_", "_136507_", "_136512_", "_136518_", "_136523_",
    "_136530_", "_136535_", "_136542_", "_136549_", "_136557_", "_136562_",
    "_136566_", "_136580_", "_136831_", "_146133_", "_146139_", "_146665_",
    "_146669_", "_146675_", "_146682_", "_146688_", "_146694_", "_146700_",
    "_146706_", "_146712_", "_146718_", "_146728_", "_146732_", "_146742_",
    "_153619_", "_153966_", "_154000_", "_154099_", "_154107_", "_159765_",
    "_160296_", "remap6996", "remap7057", "_104196_", "_104204_", "_104317_",
    "_105148_", "_105151_", "_105890_", "_123895_", "_123904_", "_123913_",
    "_123928_", "_123934_", "_123939_", "_123950_", "_123975_", "_123990_",
    "_135831_", "_135842_", "_135852_", "_135862_", "_135873_", "_135885_",
    "_135898_", "_135908_", "_135923_", "_135933_", "_135947_", "_135969_",
    "_136018_", "_136495_", "_136500_", "_136505_", "_136510_", "_136516_",
    "_136521_", "_136528_", "_136533_", "_136541_", "_136547_", "_136555_",
    "_136561_", "_136571_", "_146132_", "_146138_", "_146667_", "_146673_",
    "_146680_", "_146686_", "_146692_", "_146698_", "_146704_", "_146710_",
    "_146716_", "_146722_", "_146726_", "_146731_", "_146738_", "_146741_",
    "_153964_", "_154106_", "_159762_", "remap18426", "_104318_", "_104743_",
    "_105120_", "_105916_", "_123912_", "_123938_", "_123970_", "_123986_",
    "_123988_", "_123989_", "_123991_", "_135475_", "_135830_", "_135897_",
    "_135922_", "_135945_", "_135966_", "_136090_", "_136515_", "_136554_",
    "_136569_", "_136893_", "_136895_", "_146137_", "_146666_", "_146703_",
    "_146715_", "_146721_", "_146725_", "_146737_", "_153963_", "_154105_",
    "remap7485", "remap8222", "_123915_", "_123959_", "_123983_", "_123984_",
    "_123987_", "_135932_", "_135944_", "_135964_", "_136015_", "_136087_",
    "_136091_", "_136567_", "_136880_", "_136900_", "_146709_", "_146724_",
    "_146736_", "_146747_", "_154098_", "remap18432", "remap7452",
    "remap7484", "remap8221", "_104390_", "_123919_", "_123949_", "_123956_",
    "_123958_", "_123966_", "_123974_", "_123981_", "_123982_", "_123985_",
    "_135896_", "_135907_", "_135940_", "_135943_", "_135958_", "_135963_",
    "_136013_", "_136014_", "_136081_", "_136083_", "_136565_", "_136863_",
    "_136874_", "_136875_", "_136889_", "_136902_", "_136904_", "_146679_",
    "_146697_", "_154097_", "remap18410", "remap18431", "remap7388",
    "_123911_", "_123937_", "_123946_", "_123948_", "_123957_", "_123965_",
    "_123968_", "_123973_", "_123980_", "_135872_", "_135895_", "_135919_",
    "_135960_", "_135962_", "_136019_", "_136024_", "_136031_", "_136079_",
    "_136080_", "_136089_", "_136526_", "_136552_", "_136553_", "_136861_",
    "_136862_", "_136872_", "_136885_", "_136888_", "_136896_", "_136901_",
    "_136903_", "_146656_", "_146691_", "remap18409", "_123903_", "_123910_",
    "_123917_", "_123927_", "_123936_", "_123947_", "_123955_", "_123964_",
    "_123967_", "_123969_", "_123976_", "_123978_", "_135871_", "_135894_",
    "_135917_", "_135918_", "_135942_", "_135959_", "_135961_", "_136017_",
    "_136028_", "_136029_", "_136030_", "_136038_", "_136042_", "_136078_",
    "_136084_", "_136088_", "_136850_", "_136859_", "_136860_", "_136867_",
    "_136871_", "_136873_", "_136884_", "_136887_", "_136891_", "_136894_",
    "_136897_", "_146655_", "_146685_", "remap7080", "remap7183", "remap8179",
    "_123885_", "_123892_", "_123902_", "_123909_", "_123918_", "_123926_",
    "_123935_", "_123944_", "_123945_", "_123951_", "_123954_", "_123961_",
    "_135861_", "_135870_", "_135881_", "_135893_", "_135906_", "_135916_",
    "_135931_", "_135941_", "_135953_", "_135955_", "_135957_", "_136016_",
    "_136023_", "_136027_", "_136034_", "_136036_", "_136037_", "_136041_",
    "_136049_", "_136070_", "_136071_", "_136074_", "_136077_", "_136560_",
    "_136845_", "_136849_", "_136854_", "_136858_", "_136866_", "_136870_",
    "_136879_", "_136886_", "_136892_", "_146678_", "remap6994", "remap6995",
    "remap7079", "_123876_", "_123883_", "_123884_", "_123889_", "_123900_",
    "_123901_", "_123905_", "_123908_", "_123914_", "_123924_", "_123925_",
    "_123930_", "_123933_", "_123942_", "_135851_", "_135860_", "_135869_",
    "_135880_", "_135892_", "_135905_", "_135915_", "_135930_", "_135939_",
    "_135954_", "_135956_", "_136021_", "_136022_", "_136025_", "_136026_",
    "_136032_", "_136033_", "_136039_", "_136040_", "_136043_", "_136044_",
    "_136048_", "_136052_", "_136056_", "_136065_", "_136069_", "_136841_",
    "_136844_", "_136848_", "_136853_", "_136856_", "_136857_", "_136864_",
    "_136865_", "_136868_", "_136877_", "_136878_", "_136881_", "_136882_",
    "_136890_", "_146672_", "_123875_", "_123877_", "_123881_", "_123887_",
    "_123891_", "_123896_", "_123916_", "_123921_", "_135841_", "_135850_",
    "_135858_", "_135859_", "_135864_", "_135868_", "_135875_", "_135879_",
    "_135887_", "_135891_", "_135900_", "_135904_", "_135910_", "_135914_",
    "_135925_", "_135929_", "_135935_", "_135946_", "_135949_", "_136046_",
    "_136047_", "_136050_", "_136051_", "_136054_", "_136055_", "_136060_",
    "_136064_", "_136068_", "_136577_", "_136837_", "_136839_", "_136840_",
    "_136842_", "_136843_", "_136846_", "_136847_", "_136851_", "_136852_",
    "_136855_", "_136869_", "_136876_", "_146663_", "_146664_",
    "rebuffer7907", "remap18369", "_123872_", "_123874_", "_135817_",
    "_135829_", "_135839_", "_135840_", "_135848_", "_135849_", "_135854_",
    "_136058_", "_136059_", "_136063_", "_136066_", "_136067_", "_136576_",
    "_136579_", "_136832_", "_136835_", "_136836_", "_136838_", "remap6801",
    "remap8036", "_135816_", "_135819_", "_135823_", "_135827_", "_135834_",
    "_135838_", "_135844_", "_136057_", "_136061_", "_136572_", "_136575_",
    "_136833_", "_136834_", "remap18356", "remap6810", "_135812_", "_135815_",
    "_123686_"
]
reason = "the old next-state cones of the energy sums, sticky bits and period-end registers are removed by the change, as their replacements are placed in the accumulator column"

# ---------------------------------------------------------------- size of the change
# bounds from the cones of the 259 changed registers, derived in the run
# record of the change
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 903

[[goal]]
figure = "nets_rerouted"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
