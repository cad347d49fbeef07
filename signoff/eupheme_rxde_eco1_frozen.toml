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
    "_130149_",
    "_139021_",
    "_148799_",
    "_148800_",
    "_149392_",
    "_172492_",
    "_172494_",
    "_172495_",
    "_172496_",
    "_172497_",
    "_172498_",
    "_172499_",
    "_178455_",
    "_178658_",
    "_178674_",
    "_190402_",
    "_192641_",
    "_193985_",
    "_194113_",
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
    "_211640_",
    "_213258_",
    "_213794_",
    "_213801_",
    "_213927_",
    "_218480_",
    "_218484_",
    "_218491_",
    "_218503_",
    "_218581_",
    "_220341_",
    "_220357_",
    "_220371_",
    "_221743_",
    "_221745_",
    "_221971_",
    "_222029_",
    "_222059_",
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
    "rebuffer16492",
    "rebuffer16966",
    "rebuffer17056",
    "rebuffer17057",
    "rebuffer21532",
    "rebuffer21579",
    "rebuffer22373",
    "rebuffer26986",
    "rebuffer32748",
    "rebuffer33664",
    "rebuffer33665",
    "rebuffer35137",
    "rebuffer35138",
    "rebuffer35139",
    "rebuffer35140",
    "rebuffer35141",
    "rebuffer35142",
    "rebuffer35426",
    "rebuffer35483",
    "rebuffer35538",
    "rebuffer35643",
    "rebuffer35823",
    "rebuffer35840",
    "rebuffer35949",
    "rebuffer35963",
    "rebuffer36004",
    "rebuffer38045",
    "rebuffer40389",
    "rebuffer41991",
    "rebuffer48107",
    "rebuffer48108",
    "rebuffer48125",
    "rebuffer49958",
    "rebuffer50031",
    "rebuffer50521",
    "rebuffer52688",
    "rebuffer52743",
    "rebuffer535",
    "rebuffer536",
    "rebuffer54658",
    "rebuffer54945",
    "rebuffer54959",
    "rebuffer6392",
    "rebuffer7043",
    "rebuffer82884",
    "rebuffer82908",
    "rebuffer82909",
    "rebuffer83667",
    "rebuffer83707",
    "rebuffer83860",
    "rebuffer84152",
    "rebuffer86650",
    "rebuffer86652",
    "rebuffer86653",
    "rebuffer86654",
    "rebuffer86892",
    "rebuffer86893",
    "rebuffer87103",
    "rebuffer87104",
    "rebuffer87206",
    "rebuffer87207",
    "rebuffer87326",
    "rebuffer9182",
    "rebuffer9538",
    "remap46185",
    "remap46823",
    "remap46824",
    "remap46881",
    "remap46882",
    "remap46883",
    "remap46884",
    "remap46885",
    "remap49150",
    "remap49503",
    "remap49739",
    "remap49892",
    "remap49915",
    "remap51568",
    "remap51886",
    "remap51887",
    "remap51888",
    "remap51889",
    "remap51890",
    "remap52003",
    "remap52004",
    "remap52005",
    "remap52006",
    "remap85835",
    "remap85839",
    "remap85892",
    "remap86547",
    "remap86548",
    "remap86549",
    "remap86624",
    "remap86625",
    "remap93467",
    "remap94420",
    "remap94562",
    "remap94576",
    "remap97268",
    "remap97621",
    "remap97659",
    "remap97768",
    "remap97769",
    "remap97970",
    "remap97971",
    "remap97972",
    "remap97973",
    "_125413_",
    "_125427_",
    "_125433_",
    "_125438_",
    "_125441_",
    "_125454_",
    "_125460_",
    "_125476_",
    "_125480_",
    "_125484_",
    "_125805_",
    "_126188_",
    "_126446_",
    "_127193_",
    "_130012_",
    "_130017_",
    "_130058_",
    "_130060_",
    "_130090_",
    "_130101_",
    "_130144_",
    "_130145_",
    "_130147_",
    "_130224_",
    "_130241_",
    "_130276_",
    "_130280_",
    "_130287_",
    "_130297_",
    "_131875_",
    "_132024_",
    "_133757_",
    "_133813_",
    "_134381_",
    "_137385_",
    "_138547_",
    "_139705_",
    "_139706_",
    "_140111_",
    "_140112_",
    "_140622_",
    "_140922_",
    "_140923_",
    "_140928_",
    "_143226_",
    "_146684_",
    "_147135_",
    "_147145_",
    "_147166_",
    "_148287_",
    "_148703_",
    "_148704_",
    "_148712_",
    "_148807_",
    "_148894_",
    "_148896_",
    "_149416_",
    "_149424_",
    "_149427_",
    "_149464_",
    "_149475_",
    "_149628_",
    "_149630_",
    "_149763_",
    "_149765_",
    "_149781_",
    "_149986_",
    "_149988_",
    "_149999_",
    "_150011_",
    "_150015_",
    "_150033_",
    "_150051_",
    "_150062_",
    "_150081_",
    "_150085_",
    "_150086_",
    "_150087_",
    "_152660_",
    "_155071_",
    "_155973_",
    "_165279_",
    "_165280_",
    "_165284_",
    "_165297_",
    "_165300_",
    "_165303_",
    "_165306_",
    "_165386_",
    "_165576_",
    "_165583_",
    "_165596_",
    "_165622_",
    "_165870_",
    "_165871_",
    "_165902_",
    "_165948_",
    "_166077_",
    "_166321_",
    "_166339_",
    "_166340_",
    "_166341_",
    "_166345_",
    "_167965_",
    "_168513_",
    "_168879_",
    "_168956_",
    "_168957_",
    "_168967_",
    "_173850_",
    "_174872_",
    "_176945_",
    "_177143_",
    "_177145_",
    "_177219_",
    "_177220_",
    "_177234_",
    "_177270_",
    "_177691_",
    "_177692_",
    "_177697_",
    "_177704_",
    "_177711_",
    "_178505_",
    "_178509_",
    "_178647_",
    "_178657_",
    "_178663_",
    "_178862_",
    "_178877_",
    "_178879_",
    "_178882_",
    "_178883_",
    "_178889_",
    "_178907_",
    "_178949_",
    "_178996_",
    "_179005_",
    "_179077_",
    "_180045_",
    "_184389_",
    "_184432_",
    "_187470_",
    "_187763_",
    "_187764_",
    "_187766_",
    "_187954_",
    "_188201_",
    "_188243_",
    "_188252_",
    "_188397_",
    "_190515_",
    "_190528_",
    "_193364_",
    "_193365_",
    "_194004_",
    "_194045_",
    "_197738_",
    "_197997_",
    "_198930_",
    "_201363_",
    "_202530_",
    "_202533_",
    "_202603_",
    "_202622_",
    "_202681_",
    "_202692_",
    "_202698_",
    "_203356_",
    "_203453_",
    "_203455_",
    "_203460_",
    "_203691_",
    "_205621_",
    "_205666_",
    "_205667_",
    "_205913_",
    "_208330_",
    "_210643_",
    "_210644_",
    "_210645_",
    "_210650_",
    "_211544_",
    "_211586_",
    "_211638_",
    "_211656_",
    "_213491_",
    "_213787_",
    "_217608_",
    "_217838_",
    "_217886_",
    "_217887_",
    "_217889_",
    "_217890_",
    "_218427_",
    "_218428_",
    "_218479_",
    "_218754_",
    "_218762_",
    "_219968_",
    "_220360_",
    "_221744_",
    "_222074_",
    "_222520_",
    "_222573_",
    "_222784_",
    "load_slew29520",
    "rebuffer1040",
    "rebuffer1133",
    "rebuffer1146",
    "rebuffer1195",
    "rebuffer1211",
    "rebuffer1236",
    "rebuffer1242",
    "rebuffer1250",
    "rebuffer1261",
    "rebuffer1309",
    "rebuffer1330",
    "rebuffer1332",
    "rebuffer1340",
    "rebuffer1341",
    "rebuffer1343",
    "rebuffer1345",
    "rebuffer1347",
    "rebuffer1354",
    "rebuffer1355",
    "rebuffer1357",
    "rebuffer1358",
    "rebuffer1366",
    "rebuffer1383",
    "rebuffer1399",
    "rebuffer1454",
    "rebuffer14599",
    "rebuffer14659",
    "rebuffer14670",
    "rebuffer14676",
    "rebuffer14678",
    "rebuffer14679",
    "rebuffer14680",
    "rebuffer15354",
    "rebuffer1596",
    "rebuffer1597",
    "rebuffer16447",
    "rebuffer16480",
    "rebuffer16735",
    "rebuffer16968",
    "rebuffer16971",
    "rebuffer16976",
    "rebuffer17036",
    "rebuffer17068",
    "rebuffer1712",
    "rebuffer17129",
    "rebuffer17130",
    "rebuffer1750",
    "rebuffer1752",
    "rebuffer1767",
    "rebuffer1805",
    "rebuffer18514",
    "rebuffer18527",
    "rebuffer18591",
    "rebuffer18595",
    "rebuffer18609",
    "rebuffer18626",
    "rebuffer18698",
    "rebuffer18707",
    "rebuffer18711",
    "rebuffer18717",
    "rebuffer18730",
    "rebuffer18731",
    "rebuffer18747",
    "rebuffer1875",
    "rebuffer18753",
    "rebuffer18756",
    "rebuffer18764",
    "rebuffer18765",
    "rebuffer1912",
    "rebuffer1944",
    "rebuffer1947",
    "rebuffer1951",
    "rebuffer1959",
    "rebuffer1972",
    "rebuffer1973",
    "rebuffer1977",
    "rebuffer1979",
    "rebuffer1992",
    "rebuffer1998",
    "rebuffer2008",
    "rebuffer2010",
    "rebuffer2025",
    "rebuffer2035",
    "rebuffer2044",
    "rebuffer2063",
    "rebuffer2066",
    "rebuffer21288",
    "rebuffer21465",
    "rebuffer21504",
    "rebuffer21560",
    "rebuffer21584",
    "rebuffer21595",
    "rebuffer22320",
    "rebuffer22331",
    "rebuffer22341",
    "rebuffer22381",
    "rebuffer22385",
    "rebuffer22422",
    "rebuffer22427",
    "rebuffer22429",
    "rebuffer23435",
    "rebuffer23764",
    "rebuffer23777",
    "rebuffer23802",
    "rebuffer23813",
    "rebuffer23840",
    "rebuffer23878",
    "rebuffer23914",
    "rebuffer24837",
    "rebuffer25369",
    "rebuffer26107",
    "rebuffer26118",
    "rebuffer26128",
    "rebuffer26148",
    "rebuffer26170",
    "rebuffer26180",
    "rebuffer26186",
    "rebuffer27007",
    "rebuffer27021",
    "rebuffer27025",
    "rebuffer27033",
    "rebuffer29888",
    "rebuffer29891",
    "rebuffer29897",
    "rebuffer29948",
    "rebuffer29972",
    "rebuffer30024",
    "rebuffer30034",
    "rebuffer30037",
    "rebuffer30059",
    "rebuffer30106",
    "rebuffer32168",
    "rebuffer32173",
    "rebuffer32197",
    "rebuffer32456",
    "rebuffer32467",
    "rebuffer32525",
    "rebuffer32538",
    "rebuffer32548",
    "rebuffer32552",
    "rebuffer32554",
    "rebuffer32574",
    "rebuffer32582",
    "rebuffer32583",
    "rebuffer32603",
    "rebuffer32999",
    "rebuffer33051",
    "rebuffer33059",
    "rebuffer33211",
    "rebuffer33217",
    "rebuffer33364",
    "rebuffer33384",
    "rebuffer33394",
    "rebuffer33432",
    "rebuffer33458",
    "rebuffer33490",
    "rebuffer33631",
    "rebuffer33675",
    "rebuffer33697",
    "rebuffer33700",
    "rebuffer33740",
    "rebuffer33753",
    "rebuffer33782",
    "rebuffer33798",
    "rebuffer33803",
    "rebuffer33913",
    "rebuffer34021",
    "rebuffer34030",
    "rebuffer34036",
    "rebuffer34099",
    "rebuffer34116",
    "rebuffer34412",
    "rebuffer34441",
    "rebuffer34532",
    "rebuffer34552",
    "rebuffer34571",
    "rebuffer34582",
    "rebuffer34723",
    "rebuffer35143",
    "rebuffer35144",
    "rebuffer35470",
    "rebuffer35480",
    "rebuffer35539",
    "rebuffer35550",
    "rebuffer35845",
    "rebuffer35850",
    "rebuffer35851",
    "rebuffer37281",
    "rebuffer37287",
    "rebuffer37741",
    "rebuffer37835",
    "rebuffer37836",
    "rebuffer38116",
    "rebuffer38173",
    "rebuffer40358",
    "rebuffer40363",
    "rebuffer40365",
    "rebuffer40378",
    "rebuffer40385",
    "rebuffer40394",
    "rebuffer40414",
    "rebuffer40424",
    "rebuffer40436",
    "rebuffer40437",
    "rebuffer40446",
    "rebuffer40464",
    "rebuffer40470",
    "rebuffer40484",
    "rebuffer40491",
    "rebuffer40496",
    "rebuffer40498",
    "rebuffer40531",
    "rebuffer42348",
    "rebuffer42808",
    "rebuffer42809",
    "rebuffer46992",
    "rebuffer47004",
    "rebuffer47010",
    "rebuffer47017",
    "rebuffer47020",
    "rebuffer47021",
    "rebuffer47028",
    "rebuffer47073",
    "rebuffer47084",
    "rebuffer47099",
    "rebuffer47102",
    "rebuffer47103",
    "rebuffer47104",
    "rebuffer47111",
    "rebuffer47156",
    "rebuffer47674",
    "rebuffer47862",
    "rebuffer48061",
    "rebuffer48109",
    "rebuffer48127",
    "rebuffer48145",
    "rebuffer48146",
    "rebuffer48156",
    "rebuffer48157",
    "rebuffer48260",
    "rebuffer49936",
    "rebuffer49976",
    "rebuffer49985",
    "rebuffer49990",
    "rebuffer50014",
    "rebuffer50020",
    "rebuffer50027",
    "rebuffer50058",
    "rebuffer50065",
    "rebuffer50067",
    "rebuffer50068",
    "rebuffer50069",
    "rebuffer50072",
    "rebuffer50082",
    "rebuffer50087",
    "rebuffer50522",
    "rebuffer50527",
    "rebuffer50549",
    "rebuffer52015",
    "rebuffer52056",
    "rebuffer52059",
    "rebuffer52069",
    "rebuffer52082",
    "rebuffer52086",
    "rebuffer52087",
    "rebuffer52100",
    "rebuffer52102",
    "rebuffer52113",
    "rebuffer52122",
    "rebuffer52164",
    "rebuffer52175",
    "rebuffer52476",
    "rebuffer52510",
    "rebuffer52518",
    "rebuffer52519",
    "rebuffer52685",
    "rebuffer52707",
    "rebuffer52715",
    "rebuffer53013",
    "rebuffer544",
    "rebuffer54601",
    "rebuffer54624",
    "rebuffer54632",
    "rebuffer54660",
    "rebuffer54662",
    "rebuffer54665",
    "rebuffer54667",
    "rebuffer54669",
    "rebuffer54768",
    "rebuffer54811",
    "rebuffer634",
    "rebuffer648",
    "rebuffer680",
    "rebuffer692",
    "rebuffer6941",
    "rebuffer699",
    "rebuffer7104",
    "rebuffer7114",
    "rebuffer757",
    "rebuffer763",
    "rebuffer764",
    "rebuffer773",
    "rebuffer777",
    "rebuffer797",
    "rebuffer801",
    "rebuffer811",
    "rebuffer813",
    "rebuffer819",
    "rebuffer827",
    "rebuffer82870",
    "rebuffer82876",
    "rebuffer82877",
    "rebuffer82954",
    "rebuffer82958",
    "rebuffer82959",
    "rebuffer83267",
    "rebuffer834",
    "rebuffer83515",
    "rebuffer83547",
    "rebuffer83569",
    "rebuffer83571",
    "rebuffer837",
    "rebuffer83907",
    "rebuffer83934",
    "rebuffer84055",
    "rebuffer842",
    "rebuffer843",
    "rebuffer849",
    "rebuffer851",
    "rebuffer864",
    "rebuffer865",
    "rebuffer86646",
    "rebuffer86649",
    "rebuffer86651",
    "rebuffer86664",
    "rebuffer86683",
    "rebuffer86684",
    "rebuffer86685",
    "rebuffer86956",
    "rebuffer86959",
    "rebuffer87022",
    "rebuffer87050",
    "rebuffer87069",
    "rebuffer871",
    "rebuffer87318",
    "rebuffer87323",
    "rebuffer881",
    "rebuffer893",
    "rebuffer896",
    "rebuffer906",
    "rebuffer907",
    "rebuffer9178",
    "rebuffer9181",
    "rebuffer9184",
    "rebuffer9450",
    "rebuffer9457",
    "rebuffer9725",
    "rebuffer9792",
    "rebuffer9840",
    "remap44247",
    "remap44253",
    "remap44396",
    "remap45410",
    "remap45457",
    "remap48515",
    "remap48626",
    "remap48630",
    "remap48632",
    "remap48660",
    "remap48661",
    "remap48672",
    "remap48673",
    "remap48679",
    "remap48680",
    "remap48690",
    "remap48723",
    "remap48727",
    "remap48742",
    "remap48761",
    "remap48794",
    "remap48856",
    "remap48860",
    "remap48894",
    "remap48897",
    "remap48930",
    "remap49053",
    "remap49110",
    "remap49394",
    "remap49528",
    "remap49646",
    "remap49825",
    "remap49891",
    "remap50995",
    "remap51051",
    "remap51058",
    "remap51060",
    "remap51077",
    "remap51086",
    "remap51124",
    "remap51229",
    "remap51703",
    "remap85818",
    "remap85846",
    "remap85853",
    "remap85885",
    "remap85918",
    "remap85943",
    "remap85984",
    "remap86174",
    "remap86222",
    "remap86510",
    "remap86511",
    "remap86570",
    "remap86571",
    "remap93685",
    "remap93687",
    "remap93691",
    "remap93744",
    "remap93873",
    "remap94065",
    "remap94198",
    "remap94405",
    "remap94539",
    "remap94565",
    "remap94574",
    "remap94851",
    "remap94955",
    "remap95034",
    "remap95283",
    "remap95590",
    "remap97619",
    "remap97928"
]
