# Written by eco/frozen_table.py from the 1.0 and ECO layouts; make eco-frozen-table.
[frozen]
start = "build/eupheme_rxde/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the new registers are sinks of the core_clk tree; the patch step removes the gates of the old cones that nothing reads; the route step sizes start cells ahead of the changed registers, and those that no longer fit are legalized"
except = [
    "g_engine[0].u_engine.success_check_on$_DFF_P_",
    "g_engine[1].u_engine.success_check_on$_DFF_P_",
    "g_engine[2].u_engine.success_check_on$_DFF_P_",
    "u_core_regs.control_q[2]$_DFFE_PP_",
    "_127500_",
    "_129577_",
    "_130144_",
    "_139021_",
    "_148703_",
    "_148704_",
    "_172492_",
    "_172494_",
    "_172495_",
    "_172496_",
    "_172497_",
    "_172498_",
    "_172499_",
    "_178658_",
    "_178674_",
    "_190402_",
    "_192641_",
    "_195002_",
    "_198063_",
    "_198064_",
    "_198157_",
    "_200879_",
    "_202387_",
    "_202698_",
    "_205939_",
    "_206102_",
    "_206103_",
    "_206110_",
    "_206495_",
    "_207232_",
    "_210863_",
    "_212781_",
    "_213258_",
    "_213794_",
    "_213801_",
    "_213927_",
    "_218480_",
    "_218484_",
    "_218503_",
    "_218581_",
    "_220341_",
    "_220357_",
    "_220371_",
    "_221743_",
    "_221971_",
    "_222029_",
    "_222065_",
    "_222066_",
    "_222067_",
    "_222068_",
    "_222071_",
    "_222072_",
    "_222075_",
    "_222077_",
    "_222078_",
    "_222079_",
    "_222081_",
    "_222082_",
    "_222083_",
    "_222086_",
    "_222087_",
    "_222088_",
    "_222089_",
    "_222090_",
    "_222417_",
    "_222572_",
    "_222574_",
    "_222706_",
    "_222751_",
    "_222752_",
    "_222755_",
    "_222756_",
    "_222758_",
    "_222759_",
    "_222760_",
    "_222763_",
    "_222773_",
    "_222774_",
    "_222775_",
    "_222776_",
    "_222778_",
    "_222780_",
    "_222785_",
    "_222786_",
    "_222787_",
    "rebuffer14502",
    "rebuffer14504",
    "rebuffer16965",
    "rebuffer17056",
    "rebuffer17057",
    "rebuffer23435",
    "rebuffer23437",
    "rebuffer24836",
    "rebuffer24837",
    "rebuffer26128",
    "rebuffer32205",
    "rebuffer33803",
    "rebuffer35426",
    "rebuffer35483",
    "rebuffer35538",
    "rebuffer35963",
    "rebuffer38045",
    "rebuffer38173",
    "rebuffer41991",
    "rebuffer47671",
    "rebuffer48125",
    "rebuffer48260",
    "rebuffer50078",
    "rebuffer50521",
    "rebuffer52488",
    "rebuffer52688",
    "rebuffer53013",
    "rebuffer54658",
    "rebuffer54766",
    "rebuffer54945",
    "rebuffer54959",
    "rebuffer54982",
    "rebuffer6392",
    "rebuffer82884",
    "rebuffer82909",
    "rebuffer83267",
    "rebuffer83860",
    "rebuffer86650",
    "rebuffer86685",
    "rebuffer86892",
    "rebuffer86893",
    "rebuffer87103",
    "rebuffer87104",
    "rebuffer87206",
    "rebuffer87326",
    "rebuffer9182",
    "rebuffer9184",
    "rebuffer9538",
    "remap46823",
    "remap46824",
    "remap46881",
    "remap46882",
    "remap46883",
    "remap46884",
    "remap46885",
    "remap49503",
    "remap49739",
    "remap49892",
    "remap49915",
    "remap51568",
    "remap51886",
    "remap51887",
    "remap51889",
    "remap51892",
    "remap52003",
    "remap52004",
    "remap52005",
    "remap52006",
    "remap85839",
    "remap85892",
    "remap86547",
    "remap86548",
    "remap86549",
    "remap86624",
    "remap86625",
    "remap94562",
    "remap94576",
    "remap97659",
    "remap97768",
    "remap97769",
    "remap97970",
    "remap97971",
    "remap97972",
    "remap97973",
    "_125412_",
    "_125413_",
    "_125438_",
    "_125454_",
    "_125795_",
    "_126446_",
    "_126475_",
    "_126476_",
    "_126481_",
    "_126482_",
    "_127013_",
    "_127193_",
    "_130046_",
    "_130136_",
    "_130149_",
    "_130287_",
    "_130297_",
    "_130308_",
    "_132024_",
    "_133757_",
    "_133813_",
    "_134381_",
    "_138547_",
    "_140111_",
    "_140112_",
    "_140922_",
    "_140923_",
    "_140928_",
    "_142958_",
    "_143226_",
    "_146684_",
    "_146711_",
    "_148287_",
    "_148712_",
    "_148799_",
    "_148800_",
    "_148807_",
    "_148828_",
    "_148896_",
    "_148920_",
    "_149390_",
    "_149409_",
    "_149416_",
    "_149424_",
    "_149443_",
    "_149464_",
    "_149470_",
    "_149475_",
    "_149763_",
    "_150183_",
    "_151374_",
    "_151402_",
    "_151403_",
    "_151404_",
    "_151405_",
    "_164647_",
    "_165303_",
    "_165386_",
    "_165612_",
    "_165613_",
    "_165617_",
    "_165620_",
    "_165622_",
    "_165629_",
    "_165645_",
    "_165865_",
    "_165869_",
    "_165870_",
    "_165871_",
    "_165883_",
    "_165885_",
    "_165886_",
    "_165902_",
    "_166048_",
    "_166077_",
    "_168902_",
    "_170495_",
    "_170939_",
    "_174872_",
    "_175895_",
    "_175896_",
    "_177234_",
    "_177237_",
    "_177697_",
    "_177704_",
    "_178647_",
    "_178657_",
    "_178877_",
    "_178882_",
    "_178889_",
    "_178907_",
    "_180034_",
    "_180045_",
    "_187638_",
    "_187954_",
    "_188243_",
    "_188252_",
    "_188253_",
    "_190515_",
    "_190528_",
    "_194004_",
    "_194045_",
    "_194113_",
    "_197997_",
    "_198156_",
    "_198929_",
    "_198930_",
    "_201363_",
    "_201364_",
    "_202397_",
    "_202530_",
    "_202533_",
    "_202600_",
    "_202601_",
    "_202603_",
    "_202622_",
    "_203455_",
    "_203691_",
    "_205621_",
    "_205666_",
    "_205667_",
    "_205913_",
    "_208330_",
    "_209059_",
    "_209069_",
    "_210643_",
    "_210650_",
    "_211638_",
    "_213261_",
    "_213491_",
    "_214899_",
    "_215023_",
    "_217840_",
    "_217886_",
    "_217887_",
    "_218383_",
    "_218386_",
    "_218427_",
    "_218428_",
    "_218477_",
    "_218753_",
    "_218754_",
    "_218761_",
    "_218762_",
    "_220303_",
    "_220360_",
    "_220609_",
    "_222520_",
    "_222784_",
    "clkbuf_leaf_249__025036_",
    "g_engine[0].u_engine.u_reader.head_data[27]$_DFFE_PP_",
    "g_engine[1].u_engine.tag_high_zero$_DFFE_PP_",
    "g_engine[1].u_engine.u_packer.packed_bytes[13]$_DFFE_PP_",
    "g_engine[1].u_engine.u_packer.packed_bytes[497]$_DFFE_PP_",
    "g_engine[1].u_engine.u_reader.head_data[37]$_DFFE_PP_",
    "g_engine[1].u_engine.u_reader.head_data[78]$_DFFE_PP_",
    "g_engine[2].u_engine.out_data[408]$_DFFE_PP_",
    "hold87658",
    "hold87687",
    "hold88818",
    "load_slew29520",
    "rebuffer10419",
    "rebuffer1133",
    "rebuffer11638",
    "rebuffer11682",
    "rebuffer1190",
    "rebuffer1195",
    "rebuffer1211",
    "rebuffer1230",
    "rebuffer1231",
    "rebuffer1242",
    "rebuffer1250",
    "rebuffer13158",
    "rebuffer1340",
    "rebuffer1341",
    "rebuffer1343",
    "rebuffer1347",
    "rebuffer13497",
    "rebuffer1358",
    "rebuffer1412",
    "rebuffer1419",
    "rebuffer1428",
    "rebuffer1438",
    "rebuffer1454",
    "rebuffer14581",
    "rebuffer14659",
    "rebuffer14663",
    "rebuffer14679",
    "rebuffer16447",
    "rebuffer16492",
    "rebuffer16735",
    "rebuffer16966",
    "rebuffer16968",
    "rebuffer16971",
    "rebuffer17036",
    "rebuffer17068",
    "rebuffer1712",
    "rebuffer17129",
    "rebuffer1750",
    "rebuffer1805",
    "rebuffer1816",
    "rebuffer18514",
    "rebuffer18609",
    "rebuffer18626",
    "rebuffer18666",
    "rebuffer18707",
    "rebuffer18747",
    "rebuffer1878",
    "rebuffer1944",
    "rebuffer1947",
    "rebuffer1992",
    "rebuffer1998",
    "rebuffer2008",
    "rebuffer2010",
    "rebuffer2025",
    "rebuffer2068",
    "rebuffer21288",
    "rebuffer21579",
    "rebuffer21584",
    "rebuffer22341",
    "rebuffer22377",
    "rebuffer22381",
    "rebuffer22385",
    "rebuffer23438",
    "rebuffer23813",
    "rebuffer23878",
    "rebuffer25369",
    "rebuffer26148",
    "rebuffer26180",
    "rebuffer26186",
    "rebuffer26986",
    "rebuffer29901",
    "rebuffer29946",
    "rebuffer29972",
    "rebuffer30048",
    "rebuffer31959",
    "rebuffer32173",
    "rebuffer32197",
    "rebuffer32525",
    "rebuffer32554",
    "rebuffer32748",
    "rebuffer33051",
    "rebuffer33248",
    "rebuffer33251",
    "rebuffer33490",
    "rebuffer33631",
    "rebuffer33665",
    "rebuffer33697",
    "rebuffer33740",
    "rebuffer34030",
    "rebuffer34099",
    "rebuffer34412",
    "rebuffer34532",
    "rebuffer34723",
    "rebuffer35137",
    "rebuffer35139",
    "rebuffer35140",
    "rebuffer35142",
    "rebuffer35143",
    "rebuffer35144",
    "rebuffer35470",
    "rebuffer35539",
    "rebuffer35550",
    "rebuffer35850",
    "rebuffer37287",
    "rebuffer37835",
    "rebuffer37836",
    "rebuffer40363",
    "rebuffer40389",
    "rebuffer40394",
    "rebuffer40414",
    "rebuffer40424",
    "rebuffer40430",
    "rebuffer40464",
    "rebuffer40491",
    "rebuffer40496",
    "rebuffer42722",
    "rebuffer42808",
    "rebuffer42809",
    "rebuffer43714",
    "rebuffer47004",
    "rebuffer47006",
    "rebuffer47010",
    "rebuffer47050",
    "rebuffer47073",
    "rebuffer47103",
    "rebuffer47154",
    "rebuffer48109",
    "rebuffer48127",
    "rebuffer48145",
    "rebuffer48146",
    "rebuffer48156",
    "rebuffer49936",
    "rebuffer49958",
    "rebuffer49972",
    "rebuffer49976",
    "rebuffer49985",
    "rebuffer50014",
    "rebuffer50020",
    "rebuffer50026",
    "rebuffer50027",
    "rebuffer50031",
    "rebuffer50065",
    "rebuffer50067",
    "rebuffer50087",
    "rebuffer50527",
    "rebuffer50549",
    "rebuffer50567",
    "rebuffer52063",
    "rebuffer52082",
    "rebuffer52086",
    "rebuffer52100",
    "rebuffer52115",
    "rebuffer52175",
    "rebuffer52476",
    "rebuffer52510",
    "rebuffer52518",
    "rebuffer52685",
    "rebuffer52715",
    "rebuffer52743",
    "rebuffer544",
    "rebuffer54992",
    "rebuffer634",
    "rebuffer680",
    "rebuffer692",
    "rebuffer7104",
    "rebuffer7105",
    "rebuffer7109",
    "rebuffer763",
    "rebuffer811",
    "rebuffer819",
    "rebuffer82870",
    "rebuffer82876",
    "rebuffer82877",
    "rebuffer82881",
    "rebuffer82921",
    "rebuffer82942",
    "rebuffer83547",
    "rebuffer83571",
    "rebuffer83667",
    "rebuffer83707",
    "rebuffer838",
    "rebuffer83935",
    "rebuffer84055",
    "rebuffer84152",
    "rebuffer849",
    "rebuffer86646",
    "rebuffer86649",
    "rebuffer86651",
    "rebuffer86652",
    "rebuffer86653",
    "rebuffer86654",
    "rebuffer86684",
    "rebuffer86956",
    "rebuffer87323",
    "rebuffer9178",
    "rebuffer9181",
    "rebuffer9210",
    "rebuffer9450",
    "rebuffer9457",
    "rebuffer9840",
    "remap44078",
    "remap44253",
    "remap45410",
    "remap48625",
    "remap48630",
    "remap48647",
    "remap48660",
    "remap48661",
    "remap48685",
    "remap48723",
    "remap48727",
    "remap48742",
    "remap48745",
    "remap48794",
    "remap48855",
    "remap48860",
    "remap48861",
    "remap48894",
    "remap48897",
    "remap48901",
    "remap48930",
    "remap49053",
    "remap49150",
    "remap49395",
    "remap49528",
    "remap49646",
    "remap49825",
    "remap49891",
    "remap50995",
    "remap51057",
    "remap51059",
    "remap51060",
    "remap51124",
    "remap51229",
    "remap51703",
    "remap85835",
    "remap85836",
    "remap85846",
    "remap85853",
    "remap85943",
    "remap86174",
    "remap86510",
    "remap93467",
    "remap93686",
    "remap93691",
    "remap93744",
    "remap93873",
    "remap93926",
    "remap93927",
    "remap94248",
    "remap94420",
    "remap94565",
    "remap94574",
    "remap94851",
    "u_tag_table.mem_wdata_q[27]$_DFFE_PP_",
    "u_tag_table.mem_wdata_q[29]$_DFFE_PP_"
]
