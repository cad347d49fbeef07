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
    "_125742_",
    "_127500_",
    "_129577_",
    "_139021_",
    "_148703_",
    "_148799_",
    "_148800_",
    "_149632_",
    "_149762_",
    "_149768_",
    "_172492_",
    "_172494_",
    "_172495_",
    "_172497_",
    "_172498_",
    "_172499_",
    "_177143_",
    "_178505_",
    "_178658_",
    "_178674_",
    "_178862_",
    "_192641_",
    "_193985_",
    "_195002_",
    "_198157_",
    "_200879_",
    "_205939_",
    "_206102_",
    "_206103_",
    "_206110_",
    "_206495_",
    "_207232_",
    "_210643_",
    "_211584_",
    "_213258_",
    "_213794_",
    "_213801_",
    "_213927_",
    "_218484_",
    "_218503_",
    "_218581_",
    "_220341_",
    "_220357_",
    "_220371_",
    "_220615_",
    "_221743_",
    "_221971_",
    "_222029_",
    "_222065_",
    "_222066_",
    "_222067_",
    "_222068_",
    "_222071_",
    "_222072_",
    "_222078_",
    "_222079_",
    "_222081_",
    "_222082_",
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
    "rebuffer1309",
    "rebuffer1390",
    "rebuffer14504",
    "rebuffer16964",
    "rebuffer16970",
    "rebuffer17056",
    "rebuffer17057",
    "rebuffer21504",
    "rebuffer21579",
    "rebuffer22385",
    "rebuffer23438",
    "rebuffer23812",
    "rebuffer24836",
    "rebuffer26128",
    "rebuffer26986",
    "rebuffer27007",
    "rebuffer32748",
    "rebuffer33458",
    "rebuffer33664",
    "rebuffer33665",
    "rebuffer33798",
    "rebuffer33803",
    "rebuffer35143",
    "rebuffer35144",
    "rebuffer35205",
    "rebuffer35483",
    "rebuffer35539",
    "rebuffer35643",
    "rebuffer35840",
    "rebuffer35949",
    "rebuffer38116",
    "rebuffer40389",
    "rebuffer40394",
    "rebuffer48108",
    "rebuffer48109",
    "rebuffer48125",
    "rebuffer48260",
    "rebuffer49958",
    "rebuffer50020",
    "rebuffer50521",
    "rebuffer52175",
    "rebuffer52519",
    "rebuffer52688",
    "rebuffer52743",
    "rebuffer535",
    "rebuffer536",
    "rebuffer54811",
    "rebuffer54945",
    "rebuffer54982",
    "rebuffer6392",
    "rebuffer7526",
    "rebuffer82884",
    "rebuffer82908",
    "rebuffer83860",
    "rebuffer83907",
    "rebuffer86650",
    "rebuffer86652",
    "rebuffer86893",
    "rebuffer87103",
    "rebuffer87104",
    "rebuffer87206",
    "rebuffer87326",
    "remap44247",
    "remap46823",
    "remap46824",
    "remap46881",
    "remap46882",
    "remap46883",
    "remap46884",
    "remap46885",
    "remap49891",
    "remap49892",
    "remap49893",
    "remap49915",
    "remap51036",
    "remap51568",
    "remap51703",
    "remap51886",
    "remap51887",
    "remap51889",
    "remap51956",
    "remap52003",
    "remap52004",
    "remap52005",
    "remap52006",
    "remap85835",
    "remap85839",
    "remap85852",
    "remap85892",
    "remap85918",
    "remap86547",
    "remap86548",
    "remap86549",
    "remap86624",
    "remap86625",
    "remap94562",
    "remap97268",
    "remap97502",
    "remap97659",
    "remap97768",
    "remap97769",
    "remap97970",
    "remap97971",
    "remap97972",
    "remap97973",
    "_125413_",
    "_125438_",
    "_125460_",
    "_125480_",
    "_125744_",
    "_127193_",
    "_129343_",
    "_130144_",
    "_130145_",
    "_130147_",
    "_130149_",
    "_130287_",
    "_130297_",
    "_131815_",
    "_131875_",
    "_133757_",
    "_133813_",
    "_134381_",
    "_137095_",
    "_138547_",
    "_138859_",
    "_139705_",
    "_140111_",
    "_140112_",
    "_140120_",
    "_140922_",
    "_140923_",
    "_140928_",
    "_143226_",
    "_146684_",
    "_148704_",
    "_148712_",
    "_148804_",
    "_148807_",
    "_148896_",
    "_149361_",
    "_149416_",
    "_149422_",
    "_149424_",
    "_149427_",
    "_149436_",
    "_149464_",
    "_149475_",
    "_149630_",
    "_149763_",
    "_149781_",
    "_149999_",
    "_150011_",
    "_150087_",
    "_162488_",
    "_163056_",
    "_165279_",
    "_165280_",
    "_165284_",
    "_165297_",
    "_165303_",
    "_165386_",
    "_165609_",
    "_165620_",
    "_165622_",
    "_165626_",
    "_165631_",
    "_165746_",
    "_165871_",
    "_165902_",
    "_165948_",
    "_166077_",
    "_166321_",
    "_167965_",
    "_168513_",
    "_168929_",
    "_168956_",
    "_173850_",
    "_174872_",
    "_176945_",
    "_177219_",
    "_177234_",
    "_177692_",
    "_177697_",
    "_177704_",
    "_178455_",
    "_178647_",
    "_178656_",
    "_178657_",
    "_178663_",
    "_178667_",
    "_178877_",
    "_178879_",
    "_178882_",
    "_178907_",
    "_180018_",
    "_180045_",
    "_184435_",
    "_187954_",
    "_188243_",
    "_188252_",
    "_188397_",
    "_188453_",
    "_190528_",
    "_190722_",
    "_192270_",
    "_194004_",
    "_194045_",
    "_194113_",
    "_197997_",
    "_198930_",
    "_200876_",
    "_201363_",
    "_202530_",
    "_202533_",
    "_202603_",
    "_202622_",
    "_202692_",
    "_202698_",
    "_203356_",
    "_203455_",
    "_203460_",
    "_203691_",
    "_205621_",
    "_205666_",
    "_205667_",
    "_208330_",
    "_210644_",
    "_210645_",
    "_211535_",
    "_211544_",
    "_211586_",
    "_211638_",
    "_213491_",
    "_217608_",
    "_217823_",
    "_217840_",
    "_217886_",
    "_217887_",
    "_217889_",
    "_217892_",
    "_217895_",
    "_218404_",
    "_218427_",
    "_218483_",
    "_218754_",
    "_218762_",
    "_219968_",
    "_220360_",
    "_220613_",
    "_221744_",
    "_221745_",
    "_222573_",
    "_222784_",
    "load_slew29520",
    "rebuffer11006",
    "rebuffer1133",
    "rebuffer1138",
    "rebuffer1190",
    "rebuffer1211",
    "rebuffer1236",
    "rebuffer1242",
    "rebuffer1250",
    "rebuffer1332",
    "rebuffer13434",
    "rebuffer1344",
    "rebuffer1347",
    "rebuffer1355",
    "rebuffer1358",
    "rebuffer1365",
    "rebuffer1377",
    "rebuffer1387",
    "rebuffer1399",
    "rebuffer14354",
    "rebuffer14357",
    "rebuffer14502",
    "rebuffer1454",
    "rebuffer14542",
    "rebuffer14600",
    "rebuffer14676",
    "rebuffer14679",
    "rebuffer15354",
    "rebuffer16447",
    "rebuffer16735",
    "rebuffer16966",
    "rebuffer16971",
    "rebuffer16976",
    "rebuffer17035",
    "rebuffer17036",
    "rebuffer17068",
    "rebuffer1712",
    "rebuffer17129",
    "rebuffer17130",
    "rebuffer17208",
    "rebuffer1750",
    "rebuffer18527",
    "rebuffer18544",
    "rebuffer18609",
    "rebuffer18626",
    "rebuffer18630",
    "rebuffer18707",
    "rebuffer18731",
    "rebuffer18747",
    "rebuffer1944",
    "rebuffer1947",
    "rebuffer1951",
    "rebuffer1992",
    "rebuffer1998",
    "rebuffer2008",
    "rebuffer2025",
    "rebuffer2044",
    "rebuffer2063",
    "rebuffer2066",
    "rebuffer21560",
    "rebuffer21584",
    "rebuffer22320",
    "rebuffer22375",
    "rebuffer22381",
    "rebuffer23435",
    "rebuffer23437",
    "rebuffer23763",
    "rebuffer23813",
    "rebuffer23878",
    "rebuffer25369",
    "rebuffer26104",
    "rebuffer26107",
    "rebuffer26148",
    "rebuffer26180",
    "rebuffer26186",
    "rebuffer27006",
    "rebuffer27025",
    "rebuffer27033",
    "rebuffer29888",
    "rebuffer29897",
    "rebuffer29901",
    "rebuffer29948",
    "rebuffer29972",
    "rebuffer32173",
    "rebuffer32197",
    "rebuffer32445",
    "rebuffer32525",
    "rebuffer32583",
    "rebuffer32603",
    "rebuffer32999",
    "rebuffer33051",
    "rebuffer33059",
    "rebuffer33384",
    "rebuffer33490",
    "rebuffer33631",
    "rebuffer33675",
    "rebuffer33697",
    "rebuffer33736",
    "rebuffer33740",
    "rebuffer33753",
    "rebuffer33913",
    "rebuffer33917",
    "rebuffer34030",
    "rebuffer34099",
    "rebuffer34412",
    "rebuffer34441",
    "rebuffer34532",
    "rebuffer34571",
    "rebuffer34723",
    "rebuffer35137",
    "rebuffer35138",
    "rebuffer35139",
    "rebuffer35140",
    "rebuffer35141",
    "rebuffer35142",
    "rebuffer35426",
    "rebuffer35470",
    "rebuffer35538",
    "rebuffer35541",
    "rebuffer35550",
    "rebuffer35551",
    "rebuffer35823",
    "rebuffer35841",
    "rebuffer35850",
    "rebuffer35851",
    "rebuffer35951",
    "rebuffer35963",
    "rebuffer37287",
    "rebuffer37549",
    "rebuffer37836",
    "rebuffer38045",
    "rebuffer40365",
    "rebuffer40414",
    "rebuffer40424",
    "rebuffer40446",
    "rebuffer40464",
    "rebuffer40491",
    "rebuffer42348",
    "rebuffer42808",
    "rebuffer42809",
    "rebuffer46992",
    "rebuffer47000",
    "rebuffer47004",
    "rebuffer47010",
    "rebuffer47084",
    "rebuffer47102",
    "rebuffer47103",
    "rebuffer47111",
    "rebuffer47862",
    "rebuffer48061",
    "rebuffer48097",
    "rebuffer48127",
    "rebuffer48145",
    "rebuffer48146",
    "rebuffer48156",
    "rebuffer48157",
    "rebuffer49936",
    "rebuffer49940",
    "rebuffer49976",
    "rebuffer49985",
    "rebuffer50014",
    "rebuffer50026",
    "rebuffer50031",
    "rebuffer50065",
    "rebuffer50067",
    "rebuffer50087",
    "rebuffer50527",
    "rebuffer50549",
    "rebuffer50582",
    "rebuffer52082",
    "rebuffer52088",
    "rebuffer52142",
    "rebuffer52476",
    "rebuffer52510",
    "rebuffer52518",
    "rebuffer52685",
    "rebuffer52715",
    "rebuffer53013",
    "rebuffer54632",
    "rebuffer54658",
    "rebuffer54667",
    "rebuffer54920",
    "rebuffer551",
    "rebuffer680",
    "rebuffer6910",
    "rebuffer6941",
    "rebuffer7071",
    "rebuffer7104",
    "rebuffer7109",
    "rebuffer7114",
    "rebuffer7153",
    "rebuffer757",
    "rebuffer763",
    "rebuffer797",
    "rebuffer801",
    "rebuffer811",
    "rebuffer819",
    "rebuffer82876",
    "rebuffer82877",
    "rebuffer82906",
    "rebuffer82909",
    "rebuffer82959",
    "rebuffer834",
    "rebuffer83571",
    "rebuffer83667",
    "rebuffer837",
    "rebuffer83707",
    "rebuffer83861",
    "rebuffer84055",
    "rebuffer84152",
    "rebuffer843",
    "rebuffer849",
    "rebuffer851",
    "rebuffer86646",
    "rebuffer86649",
    "rebuffer86651",
    "rebuffer86653",
    "rebuffer86654",
    "rebuffer86683",
    "rebuffer86684",
    "rebuffer86685",
    "rebuffer86892",
    "rebuffer86898",
    "rebuffer86956",
    "rebuffer87019",
    "rebuffer87022",
    "rebuffer87050",
    "rebuffer87069",
    "rebuffer871",
    "rebuffer87318",
    "rebuffer87323",
    "rebuffer881",
    "rebuffer8929",
    "rebuffer893",
    "rebuffer906",
    "rebuffer907",
    "rebuffer9178",
    "rebuffer9181",
    "rebuffer9182",
    "rebuffer9184",
    "rebuffer9450",
    "rebuffer9457",
    "rebuffer9458",
    "rebuffer9725",
    "rebuffer9749",
    "rebuffer9753",
    "rebuffer9792",
    "rebuffer9832",
    "rebuffer9840",
    "remap44253",
    "remap45410",
    "remap46185",
    "remap48515",
    "remap48626",
    "remap48661",
    "remap48679",
    "remap48723",
    "remap48742",
    "remap48794",
    "remap48860",
    "remap48894",
    "remap48897",
    "remap48930",
    "remap49052",
    "remap49053",
    "remap49110",
    "remap49150",
    "remap49503",
    "remap49528",
    "remap49646",
    "remap49825",
    "remap49895",
    "remap51051",
    "remap51060",
    "remap51124",
    "remap51229",
    "remap51711",
    "remap51712",
    "remap85846",
    "remap85853",
    "remap85885",
    "remap85943",
    "remap86138",
    "remap86174",
    "remap86222",
    "remap86274",
    "remap86510",
    "remap86511",
    "remap86570",
    "remap93467",
    "remap93744",
    "remap93830",
    "remap93852",
    "remap94065",
    "remap94087",
    "remap94090",
    "remap94420",
    "remap94565",
    "remap94574",
    "remap94576",
    "remap94851",
    "remap95034",
    "remap95590",
    "remap96194",
    "remap97619",
    "remap97621"
]
