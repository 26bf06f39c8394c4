# Long-life revision of ard_walk: its ECO on the signed-off walk (build/ard_walk/rev)
include = "signoff/ard_walk_rev.limits.toml"
design = "designs/ard_walk.json"

[files]
synth = "build/ard_walk/synth.v"
odb = "build/ard_walk/rev/results/6_final.odb"
gds = "build/ard_walk/rev/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["build/revision/constraints/ard_walk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/revision/constraints/ard_walk_shift.sdc"]

# The revision is an ECO on the signed-off walk. It adds buffers and resizes cells, and may move up to
# 1% of them, so placement is not kept.
[frozen]
start = "build/ard_walk/eco/results/6_final.odb"
keep = ["clock_tree", "logic", "ports", "pins", "outline"]

# Cells added or resized, and cells moved, against the base's cells. The base's count is the revision's
# placed cells less those added plus those removed.
[[goal]]
figure = "edited_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 5

[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 1

# Partition port budgets, from the plan's channel lengths
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by odb scripts after synthesis"

# Interface of koshi-ard, Feature words: bits that the formats define as 0
[[allow]]
what = "unread_input"
names = ["feat_data[0]", "feat_data[1]", "feat_data[2]", "feat_data[3]", "feat_data[4]", "feat_data[5]", "feat_data[6]", "feat_data[7]", "feat_data[8]", "feat_data[9]", "feat_data[10]", "feat_data[11]", "feat_data[12]", "feat_data[13]", "feat_data[14]", "feat_data[15]", "feat_data[16]", "feat_data[17]", "feat_data[18]", "feat_data[19]", "feat_data[20]", "feat_data[21]", "feat_data[22]", "feat_data[23]", "feat_data[24]", "feat_data[25]", "feat_data[26]", "feat_data[27]", "feat_data[64]", "feat_data[65]", "feat_data[66]", "feat_data[67]", "feat_data[68]", "feat_data[69]", "feat_data[70]", "feat_data[71]", "feat_data[72]", "feat_data[73]", "feat_data[74]", "feat_data[75]", "feat_data[76]", "feat_data[77]", "feat_data[78]", "feat_data[79]", "feat_data[80]", "feat_data[81]", "feat_data[82]", "feat_data[83]", "feat_data[84]", "feat_data[85]", "feat_data[86]", "feat_data[87]", "feat_data[88]", "feat_data[89]", "feat_data[90]", "feat_data[91]", "feat_data[92]", "feat_data[93]", "feat_data[94]", "feat_data[95]", "feat_data[96]", "feat_data[97]", "feat_data[98]", "feat_data[99]", "feat_data[100]", "feat_data[101]", "feat_data[102]", "feat_data[103]", "feat_data[104]", "feat_data[105]", "feat_data[128]", "feat_data[129]", "feat_data[130]", "feat_data[131]", "feat_data[132]", "feat_data[133]", "feat_data[134]", "feat_data[135]", "feat_data[136]", "feat_data[137]", "feat_data[138]", "feat_data[139]", "feat_data[140]", "feat_data[141]", "feat_data[142]", "feat_data[143]", "feat_data[144]", "feat_data[145]", "feat_data[146]", "feat_data[147]", "feat_data[148]", "feat_data[149]", "feat_data[150]", "feat_data[151]", "feat_data[152]", "feat_data[153]", "feat_data[154]", "feat_data[155]", "feat_data[156]", "feat_data[157]", "feat_data[158]", "feat_data[159]", "feat_data[160]", "feat_data[161]", "feat_data[162]", "feat_data[163]", "feat_data[164]", "feat_data[165]", "feat_data[166]", "feat_data[167]", "feat_data[168]", "feat_data[169]", "feat_data[192]", "feat_data[193]", "feat_data[194]", "feat_data[195]", "feat_data[196]", "feat_data[197]", "feat_data[198]", "feat_data[199]", "feat_data[200]", "feat_data[201]", "feat_data[202]", "feat_data[203]", "feat_data[204]", "feat_data[205]", "feat_data[206]", "feat_data[207]", "feat_data[208]", "feat_data[209]", "feat_data[210]", "feat_data[211]", "feat_data[212]", "feat_data[213]", "feat_data[214]", "feat_data[215]", "feat_data[216]", "feat_data[217]", "feat_data[218]", "feat_data[219]", "feat_data[220]", "feat_data[221]", "feat_data[222]", "feat_data[223]", "feat_data[224]", "feat_data[225]", "feat_data[226]", "feat_data[227]", "feat_data[228]", "feat_data[229]", "feat_data[230]", "feat_data[231]", "feat_data[232]", "feat_data[233]", "feat_data[256]", "feat_data[257]", "feat_data[258]", "feat_data[259]", "feat_data[260]", "feat_data[261]", "feat_data[262]", "feat_data[263]", "feat_data[264]", "feat_data[265]", "feat_data[266]", "feat_data[267]", "feat_data[268]", "feat_data[269]", "feat_data[270]", "feat_data[271]", "feat_data[272]", "feat_data[273]", "feat_data[274]", "feat_data[275]", "feat_data[276]", "feat_data[277]", "feat_data[278]", "feat_data[279]", "feat_data[280]", "feat_data[281]", "feat_data[282]", "feat_data[283]", "feat_data[284]", "feat_data[285]", "feat_data[286]", "feat_data[287]", "feat_data[288]", "feat_data[289]", "feat_data[290]", "feat_data[291]", "feat_data[292]", "feat_data[293]", "feat_data[294]", "feat_data[295]", "feat_data[296]", "feat_data[297]"]
reason = "bits that the feature-word formats define as 0: [27:0] of a read header in slot 0 and [41:0] of an edit in slots 1 to 4"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "a test port of every partition, so that the LEF and the RTL carry the same test ports; the walk has no reset or clock that test mode bypasses"

[[allow]]
what = "constant_output"
names = ["beat_header[0]", "beat_header[1]", "beat_header[2]", "beat_header[3]", "beat_header[4]", "beat_header[5]", "beat_header[6]", "beat_header[7]", "beat_header[8]", "beat_header[9]", "beat_header[10]", "beat_header[11]", "beat_header[12]", "beat_header[13]", "beat_header[14]", "beat_header[15]", "beat_header[16]", "beat_header[17]", "beat_header[18]", "beat_header[19]", "beat_header[20]", "beat_header[21]", "beat_header[22]", "beat_header[23]", "beat_header[24]", "beat_header[25]", "beat_header[26]", "beat_header[27]", "beat_header[63]"]
reason = "beat_header is the read header word, whose bits [27:0] are 0 and whose kind bit 63 is 0 (kind 01), by the formats of Interface of koshi-ard, Feature words"

[[allow]]
what = "unread_input"
names = ["feat_data[126]", "feat_data[127]", "feat_data[186]", "feat_data[187]", "feat_data[188]", "feat_data[189]", "feat_data[190]", "feat_data[191]", "feat_data[250]", "feat_data[251]", "feat_data[252]", "feat_data[253]", "feat_data[254]", "feat_data[255]", "feat_data[314]", "feat_data[315]", "feat_data[316]", "feat_data[317]", "feat_data[318]", "feat_data[319]"]
reason = "the kind bits [63:62] of every edit slot, which feat_slot_valid stands for, and the beat bits [61:58] of the edits in slots 2 to 4, because every edit of a transfer has the beat of the one in slot 1 (Interface of koshi-ard, Reference walk: ard_walk)"
