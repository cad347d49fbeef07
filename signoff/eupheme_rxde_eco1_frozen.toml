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
    "_139021_",
    "_148800_",
    "_149768_",
    "_165582_",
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
    "_193985_",
    "_195002_",
    "_198063_",
    "_198064_",
    "_198157_",
    "_200879_",
    "_202387_",
    "_205939_",
    "_206102_",
    "_206103_",
    "_206110_",
    "_206495_",
    "_207232_",
    "_211584_",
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
    "rebuffer14504",
    "rebuffer14539",
    "rebuffer16492",
    "rebuffer16971",
    "rebuffer17056",
    "rebuffer17057",
    "rebuffer21579",
    "rebuffer23437",
    "rebuffer27007",
    "rebuffer32525",
    "rebuffer32748",
    "rebuffer33051",
    "rebuffer35141",
    "rebuffer35142",
    "rebuffer35205",
    "rebuffer35483",
    "rebuffer35541",
    "rebuffer35840",
    "rebuffer35949",
    "rebuffer35963",
    "rebuffer40389",
    "rebuffer48107",
    "rebuffer48108",
    "rebuffer48125",
    "rebuffer49958",
    "rebuffer50521",
    "rebuffer52518",
    "rebuffer52688",
    "rebuffer54945",
    "rebuffer54959",
    "rebuffer54982",
    "rebuffer6392",
    "rebuffer82884",
    "rebuffer83667",
    "rebuffer83860",
    "rebuffer86651",
    "rebuffer86654",
    "rebuffer86892",
    "rebuffer86893",
    "rebuffer87103",
    "rebuffer87104",
    "rebuffer87206",
    "rebuffer87326",
    "rebuffer9538",
    "remap46185",
    "remap46823",
    "remap46824",
    "remap46881",
    "remap46882",
    "remap46883",
    "remap46884",
    "remap46885",
    "remap49739",
    "remap49892",
    "remap49915",
    "remap51036",
    "remap51886",
    "remap51887",
    "remap51889",
    "remap52003",
    "remap52004",
    "remap52005",
    "remap52006",
    "remap85839",
    "remap85846",
    "remap86547",
    "remap86548",
    "remap86549",
    "remap86624",
    "remap86625",
    "remap94562",
    "remap97659",
    "remap97768",
    "remap97769",
    "remap97970",
    "remap97971",
    "remap97972",
    "remap97973",
    "_125413_",
    "_125427_",
    "_125438_",
    "_126188_",
    "_126446_",
    "_127193_",
    "_130147_",
    "_130149_",
    "_130287_",
    "_130297_",
    "_131875_",
    "_132024_",
    "_133757_",
    "_133813_",
    "_134381_",
    "_138547_",
    "_139705_",
    "_140111_",
    "_140112_",
    "_140120_",
    "_140922_",
    "_140923_",
    "_140928_",
    "_143226_",
    "_146684_",
    "_148287_",
    "_148703_",
    "_148704_",
    "_148712_",
    "_148803_",
    "_148807_",
    "_148896_",
    "_149424_",
    "_149427_",
    "_149464_",
    "_149475_",
    "_149630_",
    "_149999_",
    "_150270_",
    "_160985_",
    "_162488_",
    "_165297_",
    "_165303_",
    "_165386_",
    "_165622_",
    "_165631_",
    "_165871_",
    "_165902_",
    "_166077_",
    "_166321_",
    "_168956_",
    "_173850_",
    "_174872_",
    "_177234_",
    "_177692_",
    "_177697_",
    "_177704_",
    "_178455_",
    "_178647_",
    "_178657_",
    "_178667_",
    "_178862_",
    "_178877_",
    "_178879_",
    "_178882_",
    "_178883_",
    "_178907_",
    "_180034_",
    "_180045_",
    "_187954_",
    "_188243_",
    "_188252_",
    "_190515_",
    "_193364_",
    "_193365_",
    "_194004_",
    "_194045_",
    "_194113_",
    "_197997_",
    "_198930_",
    "_201363_",
    "_202530_",
    "_202533_",
    "_202603_",
    "_202622_",
    "_202698_",
    "_203356_",
    "_205621_",
    "_205666_",
    "_205667_",
    "_208330_",
    "_210643_",
    "_210644_",
    "_210645_",
    "_211638_",
    "_213491_",
    "_213787_",
    "_217886_",
    "_217887_",
    "_217889_",
    "_218427_",
    "_218479_",
    "_218754_",
    "_219968_",
    "_220360_",
    "_220531_",
    "_220613_",
    "_222035_",
    "_222070_",
    "_222074_",
    "_222573_",
    "_222784_",
    "load_slew29520",
    "rebuffer1133",
    "rebuffer1190",
    "rebuffer1195",
    "rebuffer1250",
    "rebuffer1343",
    "rebuffer1358",
    "rebuffer13673",
    "rebuffer14502",
    "rebuffer1454",
    "rebuffer14600",
    "rebuffer14676",
    "rebuffer14679",
    "rebuffer16447",
    "rebuffer16480",
    "rebuffer16735",
    "rebuffer16966",
    "rebuffer16968",
    "rebuffer16970",
    "rebuffer16976",
    "rebuffer17036",
    "rebuffer17068",
    "rebuffer1712",
    "rebuffer17129",
    "rebuffer17130",
    "rebuffer1750",
    "rebuffer18609",
    "rebuffer18666",
    "rebuffer18707",
    "rebuffer18731",
    "rebuffer18747",
    "rebuffer18765",
    "rebuffer1944",
    "rebuffer1947",
    "rebuffer1951",
    "rebuffer1973",
    "rebuffer1992",
    "rebuffer1998",
    "rebuffer2008",
    "rebuffer2010",
    "rebuffer2025",
    "rebuffer2044",
    "rebuffer2063",
    "rebuffer21288",
    "rebuffer21560",
    "rebuffer21584",
    "rebuffer22385",
    "rebuffer23435",
    "rebuffer23438",
    "rebuffer23490",
    "rebuffer23813",
    "rebuffer23878",
    "rebuffer24837",
    "rebuffer25369",
    "rebuffer26118",
    "rebuffer26180",
    "rebuffer26186",
    "rebuffer26986",
    "rebuffer27025",
    "rebuffer29888",
    "rebuffer29897",
    "rebuffer29972",
    "rebuffer32173",
    "rebuffer32999",
    "rebuffer33059",
    "rebuffer33384",
    "rebuffer33490",
    "rebuffer33631",
    "rebuffer33740",
    "rebuffer33753",
    "rebuffer33803",
    "rebuffer34412",
    "rebuffer34441",
    "rebuffer34532",
    "rebuffer34723",
    "rebuffer35137",
    "rebuffer35139",
    "rebuffer35143",
    "rebuffer35144",
    "rebuffer35470",
    "rebuffer35538",
    "rebuffer35550",
    "rebuffer35823",
    "rebuffer35850",
    "rebuffer35851",
    "rebuffer37287",
    "rebuffer37836",
    "rebuffer38045",
    "rebuffer38173",
    "rebuffer40394",
    "rebuffer40414",
    "rebuffer40424",
    "rebuffer40446",
    "rebuffer40464",
    "rebuffer40491",
    "rebuffer40496",
    "rebuffer41959",
    "rebuffer42348",
    "rebuffer42809",
    "rebuffer46992",
    "rebuffer47004",
    "rebuffer47010",
    "rebuffer47084",
    "rebuffer47862",
    "rebuffer48061",
    "rebuffer48109",
    "rebuffer48127",
    "rebuffer48145",
    "rebuffer48146",
    "rebuffer48260",
    "rebuffer49976",
    "rebuffer49985",
    "rebuffer50014",
    "rebuffer50020",
    "rebuffer50031",
    "rebuffer50065",
    "rebuffer50067",
    "rebuffer50087",
    "rebuffer50527",
    "rebuffer50549",
    "rebuffer52082",
    "rebuffer52175",
    "rebuffer52476",
    "rebuffer52510",
    "rebuffer52519",
    "rebuffer52685",
    "rebuffer52715",
    "rebuffer52743",
    "rebuffer536",
    "rebuffer544",
    "rebuffer54632",
    "rebuffer54658",
    "rebuffer54665",
    "rebuffer54667",
    "rebuffer680",
    "rebuffer692",
    "rebuffer6941",
    "rebuffer7104",
    "rebuffer7109",
    "rebuffer7153",
    "rebuffer811",
    "rebuffer819",
    "rebuffer82870",
    "rebuffer82877",
    "rebuffer82881",
    "rebuffer82908",
    "rebuffer82909",
    "rebuffer82958",
    "rebuffer83267",
    "rebuffer83515",
    "rebuffer83547",
    "rebuffer83707",
    "rebuffer83861",
    "rebuffer83907",
    "rebuffer83948",
    "rebuffer84055",
    "rebuffer849",
    "rebuffer86646",
    "rebuffer86649",
    "rebuffer86650",
    "rebuffer86652",
    "rebuffer86653",
    "rebuffer86684",
    "rebuffer86685",
    "rebuffer86956",
    "rebuffer87050",
    "rebuffer87069",
    "rebuffer871",
    "rebuffer87323",
    "rebuffer906",
    "rebuffer9178",
    "rebuffer9181",
    "rebuffer9182",
    "rebuffer9184",
    "rebuffer9457",
    "rebuffer9599",
    "rebuffer9725",
    "rebuffer9840",
    "remap44253",
    "remap45410",
    "remap45457",
    "remap48515",
    "remap48723",
    "remap48742",
    "remap48794",
    "remap48860",
    "remap48894",
    "remap48930",
    "remap49053",
    "remap49150",
    "remap49503",
    "remap49528",
    "remap49646",
    "remap49825",
    "remap49891",
    "remap50995",
    "remap51086",
    "remap51124",
    "remap51568",
    "remap51703",
    "remap85853",
    "remap85885",
    "remap85943",
    "remap86174",
    "remap86571",
    "remap86572",
    "remap93467",
    "remap93691",
    "remap93744",
    "remap94405",
    "remap94420",
    "remap94565",
    "remap94574",
    "remap94851",
    "remap95034",
    "remap96194",
    "remap97619",
    "remap97621"
]
