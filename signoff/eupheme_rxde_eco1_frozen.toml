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
    "_148703_",
    "_148706_",
    "_148799_",
    "_149987_",
    "_172492_",
    "_172494_",
    "_172495_",
    "_172497_",
    "_172498_",
    "_172499_",
    "_177142_",
    "_177145_",
    "_178658_",
    "_178674_",
    "_178862_",
    "_187615_",
    "_190529_",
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
    "_211584_",
    "_213258_",
    "_213794_",
    "_213801_",
    "_213927_",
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
    "rebuffer14502",
    "rebuffer14504",
    "rebuffer14599",
    "rebuffer16966",
    "rebuffer16971",
    "rebuffer17056",
    "rebuffer17057",
    "rebuffer21579",
    "rebuffer22385",
    "rebuffer23813",
    "rebuffer24836",
    "rebuffer27007",
    "rebuffer32748",
    "rebuffer33051",
    "rebuffer33458",
    "rebuffer35139",
    "rebuffer35140",
    "rebuffer35205",
    "rebuffer35483",
    "rebuffer35538",
    "rebuffer35643",
    "rebuffer35823",
    "rebuffer35840",
    "rebuffer35949",
    "rebuffer48107",
    "rebuffer48108",
    "rebuffer48125",
    "rebuffer49958",
    "rebuffer50031",
    "rebuffer50521",
    "rebuffer52175",
    "rebuffer52688",
    "rebuffer535",
    "rebuffer536",
    "rebuffer6392",
    "rebuffer7526",
    "rebuffer82884",
    "rebuffer82908",
    "rebuffer82909",
    "rebuffer83667",
    "rebuffer83707",
    "rebuffer83766",
    "rebuffer83860",
    "rebuffer84152",
    "rebuffer86649",
    "rebuffer86650",
    "rebuffer86653",
    "rebuffer86893",
    "rebuffer87103",
    "rebuffer87104",
    "rebuffer87206",
    "rebuffer87207",
    "rebuffer87326",
    "rebuffer9178",
    "rebuffer9182",
    "remap46823",
    "remap46824",
    "remap46881",
    "remap46882",
    "remap46883",
    "remap46884",
    "remap46885",
    "remap48626",
    "remap49503",
    "remap49892",
    "remap49915",
    "remap51568",
    "remap51886",
    "remap51887",
    "remap51888",
    "remap51889",
    "remap51956",
    "remap52003",
    "remap52004",
    "remap52005",
    "remap52006",
    "remap85892",
    "remap86547",
    "remap86548",
    "remap86549",
    "remap86624",
    "remap86625",
    "remap94562",
    "remap94576",
    "remap97268",
    "remap97659",
    "remap97768",
    "remap97769",
    "remap97970",
    "remap97971",
    "remap97972",
    "remap97973",
    "_125413_",
    "_125417_",
    "_125438_",
    "_125454_",
    "_125455_",
    "_125460_",
    "_125476_",
    "_125480_",
    "_125484_",
    "_125486_",
    "_125741_",
    "_125742_",
    "_125766_",
    "_125790_",
    "_126188_",
    "_126446_",
    "_127193_",
    "_128920_",
    "_129343_",
    "_130002_",
    "_130012_",
    "_130017_",
    "_130058_",
    "_130060_",
    "_130090_",
    "_130136_",
    "_130144_",
    "_130147_",
    "_130149_",
    "_130208_",
    "_130219_",
    "_130224_",
    "_130235_",
    "_130241_",
    "_130276_",
    "_130280_",
    "_130287_",
    "_130297_",
    "_131815_",
    "_131838_",
    "_131875_",
    "_133757_",
    "_133813_",
    "_134381_",
    "_137095_",
    "_137385_",
    "_138547_",
    "_138880_",
    "_139705_",
    "_140111_",
    "_140112_",
    "_140120_",
    "_140752_",
    "_140922_",
    "_140923_",
    "_140928_",
    "_143226_",
    "_146684_",
    "_147135_",
    "_147159_",
    "_147166_",
    "_147907_",
    "_148287_",
    "_148704_",
    "_148712_",
    "_148803_",
    "_148804_",
    "_148807_",
    "_149236_",
    "_149361_",
    "_149390_",
    "_149394_",
    "_149409_",
    "_149413_",
    "_149416_",
    "_149424_",
    "_149427_",
    "_149464_",
    "_149475_",
    "_149630_",
    "_149763_",
    "_149768_",
    "_149988_",
    "_149991_",
    "_149992_",
    "_149995_",
    "_149999_",
    "_150011_",
    "_150015_",
    "_150033_",
    "_150049_",
    "_150051_",
    "_150072_",
    "_150084_",
    "_150085_",
    "_150086_",
    "_150087_",
    "_150183_",
    "_152660_",
    "_155071_",
    "_155973_",
    "_158522_",
    "_162488_",
    "_164414_",
    "_165279_",
    "_165280_",
    "_165284_",
    "_165297_",
    "_165303_",
    "_165306_",
    "_165386_",
    "_165583_",
    "_165588_",
    "_165617_",
    "_165620_",
    "_165622_",
    "_165624_",
    "_165626_",
    "_165631_",
    "_165632_",
    "_165646_",
    "_165866_",
    "_165871_",
    "_165902_",
    "_165914_",
    "_166048_",
    "_166077_",
    "_166078_",
    "_166100_",
    "_166321_",
    "_166326_",
    "_166339_",
    "_166341_",
    "_166345_",
    "_167965_",
    "_168879_",
    "_168956_",
    "_168957_",
    "_168964_",
    "_168965_",
    "_168967_",
    "_173850_",
    "_174872_",
    "_176945_",
    "_177219_",
    "_177220_",
    "_177234_",
    "_177270_",
    "_177292_",
    "_177691_",
    "_177692_",
    "_177697_",
    "_177704_",
    "_178455_",
    "_178564_",
    "_178647_",
    "_178654_",
    "_178657_",
    "_178663_",
    "_178667_",
    "_178776_",
    "_178877_",
    "_178879_",
    "_178881_",
    "_178882_",
    "_178883_",
    "_178889_",
    "_178907_",
    "_178996_",
    "_179005_",
    "_179008_",
    "_180045_",
    "_184306_",
    "_184389_",
    "_184432_",
    "_187764_",
    "_187954_",
    "_188243_",
    "_188250_",
    "_188252_",
    "_188255_",
    "_188389_",
    "_188453_",
    "_190393_",
    "_194004_",
    "_194045_",
    "_194113_",
    "_194964_",
    "_197997_",
    "_198049_",
    "_198050_",
    "_198150_",
    "_198930_",
    "_201133_",
    "_201363_",
    "_202530_",
    "_202533_",
    "_202603_",
    "_202622_",
    "_202686_",
    "_202692_",
    "_202698_",
    "_203356_",
    "_203453_",
    "_203455_",
    "_203460_",
    "_203675_",
    "_203691_",
    "_205666_",
    "_205667_",
    "_208330_",
    "_210643_",
    "_210644_",
    "_210645_",
    "_210650_",
    "_210960_",
    "_211544_",
    "_211586_",
    "_211632_",
    "_211633_",
    "_211638_",
    "_213491_",
    "_217608_",
    "_217838_",
    "_217840_",
    "_217886_",
    "_217887_",
    "_217890_",
    "_217892_",
    "_218404_",
    "_218427_",
    "_218428_",
    "_218479_",
    "_218754_",
    "_218761_",
    "_218762_",
    "_220360_",
    "_220613_",
    "_220615_",
    "_221744_",
    "_222064_",
    "_222077_",
    "_222329_",
    "_222573_",
    "_222784_",
    "load_slew29514",
    "load_slew29520",
    "rebuffer11006",
    "rebuffer1133",
    "rebuffer1138",
    "rebuffer1146",
    "rebuffer1190",
    "rebuffer1195",
    "rebuffer1211",
    "rebuffer1230",
    "rebuffer1236",
    "rebuffer1242",
    "rebuffer1250",
    "rebuffer1261",
    "rebuffer1309",
    "rebuffer1324",
    "rebuffer1332",
    "rebuffer1336",
    "rebuffer1341",
    "rebuffer1343",
    "rebuffer1345",
    "rebuffer1347",
    "rebuffer1354",
    "rebuffer1357",
    "rebuffer1358",
    "rebuffer1363",
    "rebuffer13689",
    "rebuffer1376",
    "rebuffer1377",
    "rebuffer1385",
    "rebuffer1387",
    "rebuffer1399",
    "rebuffer1417",
    "rebuffer14354",
    "rebuffer14357",
    "rebuffer14477",
    "rebuffer1450",
    "rebuffer1454",
    "rebuffer14648",
    "rebuffer14659",
    "rebuffer14670",
    "rebuffer14676",
    "rebuffer14678",
    "rebuffer14679",
    "rebuffer15354",
    "rebuffer16447",
    "rebuffer16735",
    "rebuffer16970",
    "rebuffer16976",
    "rebuffer17035",
    "rebuffer17036",
    "rebuffer17068",
    "rebuffer1712",
    "rebuffer17129",
    "rebuffer17130",
    "rebuffer1716",
    "rebuffer1750",
    "rebuffer1752",
    "rebuffer1767",
    "rebuffer1769",
    "rebuffer1805",
    "rebuffer1816",
    "rebuffer1818",
    "rebuffer1839",
    "rebuffer18462",
    "rebuffer18472",
    "rebuffer18514",
    "rebuffer18527",
    "rebuffer18544",
    "rebuffer18591",
    "rebuffer18595",
    "rebuffer18609",
    "rebuffer18626",
    "rebuffer18630",
    "rebuffer1864",
    "rebuffer18666",
    "rebuffer18667",
    "rebuffer18698",
    "rebuffer18707",
    "rebuffer18711",
    "rebuffer18717",
    "rebuffer18731",
    "rebuffer18735",
    "rebuffer18742",
    "rebuffer18743",
    "rebuffer18747",
    "rebuffer1875",
    "rebuffer18750",
    "rebuffer18753",
    "rebuffer18756",
    "rebuffer18764",
    "rebuffer18765",
    "rebuffer18770",
    "rebuffer1878",
    "rebuffer1888",
    "rebuffer1891",
    "rebuffer1912",
    "rebuffer1944",
    "rebuffer1947",
    "rebuffer1951",
    "rebuffer1959",
    "rebuffer1970",
    "rebuffer1972",
    "rebuffer1973",
    "rebuffer1977",
    "rebuffer1979",
    "rebuffer1992",
    "rebuffer1996",
    "rebuffer1998",
    "rebuffer2008",
    "rebuffer2010",
    "rebuffer2018",
    "rebuffer2025",
    "rebuffer2037",
    "rebuffer2044",
    "rebuffer2063",
    "rebuffer21503",
    "rebuffer21504",
    "rebuffer21507",
    "rebuffer21560",
    "rebuffer21595",
    "rebuffer22331",
    "rebuffer22341",
    "rebuffer22381",
    "rebuffer22386",
    "rebuffer22422",
    "rebuffer22427",
    "rebuffer22429",
    "rebuffer23435",
    "rebuffer23490",
    "rebuffer23491",
    "rebuffer23763",
    "rebuffer23764",
    "rebuffer23774",
    "rebuffer23777",
    "rebuffer23802",
    "rebuffer23812",
    "rebuffer23840",
    "rebuffer23878",
    "rebuffer23883",
    "rebuffer23914",
    "rebuffer24107",
    "rebuffer24837",
    "rebuffer25369",
    "rebuffer26103",
    "rebuffer26104",
    "rebuffer26107",
    "rebuffer26118",
    "rebuffer26128",
    "rebuffer26148",
    "rebuffer26180",
    "rebuffer26184",
    "rebuffer26186",
    "rebuffer26986",
    "rebuffer27006",
    "rebuffer27021",
    "rebuffer27025",
    "rebuffer29888",
    "rebuffer29891",
    "rebuffer29897",
    "rebuffer29901",
    "rebuffer29946",
    "rebuffer29948",
    "rebuffer29972",
    "rebuffer30024",
    "rebuffer30034",
    "rebuffer30037",
    "rebuffer30050",
    "rebuffer30051",
    "rebuffer30059",
    "rebuffer30106",
    "rebuffer31710",
    "rebuffer32161",
    "rebuffer32168",
    "rebuffer32171",
    "rebuffer32173",
    "rebuffer32197",
    "rebuffer32445",
    "rebuffer32456",
    "rebuffer32458",
    "rebuffer32467",
    "rebuffer32478",
    "rebuffer32525",
    "rebuffer32538",
    "rebuffer32541",
    "rebuffer32548",
    "rebuffer32552",
    "rebuffer32554",
    "rebuffer32574",
    "rebuffer32582",
    "rebuffer32583",
    "rebuffer32603",
    "rebuffer32740",
    "rebuffer32745",
    "rebuffer32912",
    "rebuffer32992",
    "rebuffer32999",
    "rebuffer33059",
    "rebuffer33211",
    "rebuffer33222",
    "rebuffer33251",
    "rebuffer33353",
    "rebuffer33364",
    "rebuffer33384",
    "rebuffer33394",
    "rebuffer33398",
    "rebuffer33432",
    "rebuffer33490",
    "rebuffer33625",
    "rebuffer33631",
    "rebuffer33665",
    "rebuffer33697",
    "rebuffer33700",
    "rebuffer33740",
    "rebuffer33753",
    "rebuffer33782",
    "rebuffer33803",
    "rebuffer33905",
    "rebuffer33913",
    "rebuffer34008",
    "rebuffer34021",
    "rebuffer34030",
    "rebuffer34032",
    "rebuffer34099",
    "rebuffer34162",
    "rebuffer34412",
    "rebuffer34441",
    "rebuffer34532",
    "rebuffer34552",
    "rebuffer34571",
    "rebuffer34582",
    "rebuffer34723",
    "rebuffer35137",
    "rebuffer35138",
    "rebuffer35141",
    "rebuffer35142",
    "rebuffer35143",
    "rebuffer35144",
    "rebuffer35426",
    "rebuffer35470",
    "rebuffer35539",
    "rebuffer35541",
    "rebuffer35550",
    "rebuffer35841",
    "rebuffer35850",
    "rebuffer35851",
    "rebuffer35951",
    "rebuffer35963",
    "rebuffer36145",
    "rebuffer37271",
    "rebuffer37281",
    "rebuffer37287",
    "rebuffer37741",
    "rebuffer37835",
    "rebuffer37836",
    "rebuffer38045",
    "rebuffer40358",
    "rebuffer40363",
    "rebuffer40365",
    "rebuffer40378",
    "rebuffer40383",
    "rebuffer40385",
    "rebuffer40389",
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
    "rebuffer42348",
    "rebuffer42722",
    "rebuffer42808",
    "rebuffer42809",
    "rebuffer42899",
    "rebuffer47004",
    "rebuffer47006",
    "rebuffer47010",
    "rebuffer47011",
    "rebuffer47017",
    "rebuffer47020",
    "rebuffer47021",
    "rebuffer47028",
    "rebuffer47031",
    "rebuffer47073",
    "rebuffer47084",
    "rebuffer47103",
    "rebuffer47104",
    "rebuffer47111",
    "rebuffer47129",
    "rebuffer47140",
    "rebuffer47156",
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
    "rebuffer49940",
    "rebuffer49941",
    "rebuffer49949",
    "rebuffer49976",
    "rebuffer49985",
    "rebuffer50006",
    "rebuffer50014",
    "rebuffer50020",
    "rebuffer50026",
    "rebuffer50027",
    "rebuffer50058",
    "rebuffer50064",
    "rebuffer50065",
    "rebuffer50067",
    "rebuffer50068",
    "rebuffer50069",
    "rebuffer50072",
    "rebuffer50087",
    "rebuffer50522",
    "rebuffer50527",
    "rebuffer50549",
    "rebuffer50562",
    "rebuffer50567",
    "rebuffer50582",
    "rebuffer52015",
    "rebuffer52022",
    "rebuffer52046",
    "rebuffer52052",
    "rebuffer52056",
    "rebuffer52059",
    "rebuffer52063",
    "rebuffer52069",
    "rebuffer52082",
    "rebuffer52086",
    "rebuffer52100",
    "rebuffer52102",
    "rebuffer52113",
    "rebuffer52115",
    "rebuffer52122",
    "rebuffer52142",
    "rebuffer52148",
    "rebuffer52173",
    "rebuffer52476",
    "rebuffer52510",
    "rebuffer52518",
    "rebuffer52519",
    "rebuffer52685",
    "rebuffer52707",
    "rebuffer52715",
    "rebuffer52716",
    "rebuffer52743",
    "rebuffer54601",
    "rebuffer54624",
    "rebuffer54632",
    "rebuffer54657",
    "rebuffer54658",
    "rebuffer54662",
    "rebuffer54665",
    "rebuffer54667",
    "rebuffer54669",
    "rebuffer54816",
    "rebuffer54945",
    "rebuffer634",
    "rebuffer636",
    "rebuffer648",
    "rebuffer653",
    "rebuffer666",
    "rebuffer680",
    "rebuffer6910",
    "rebuffer692",
    "rebuffer6941",
    "rebuffer699",
    "rebuffer7066",
    "rebuffer7104",
    "rebuffer7109",
    "rebuffer7153",
    "rebuffer738",
    "rebuffer757",
    "rebuffer763",
    "rebuffer764",
    "rebuffer773",
    "rebuffer777",
    "rebuffer797",
    "rebuffer801",
    "rebuffer810",
    "rebuffer811",
    "rebuffer813",
    "rebuffer814",
    "rebuffer819",
    "rebuffer827",
    "rebuffer82870",
    "rebuffer82876",
    "rebuffer82877",
    "rebuffer82881",
    "rebuffer82943",
    "rebuffer82954",
    "rebuffer82958",
    "rebuffer82959",
    "rebuffer834",
    "rebuffer83512",
    "rebuffer83515",
    "rebuffer83569",
    "rebuffer83571",
    "rebuffer837",
    "rebuffer83861",
    "rebuffer839",
    "rebuffer83907",
    "rebuffer83934",
    "rebuffer83946",
    "rebuffer84055",
    "rebuffer842",
    "rebuffer843",
    "rebuffer846",
    "rebuffer849",
    "rebuffer851",
    "rebuffer855",
    "rebuffer856",
    "rebuffer864",
    "rebuffer865",
    "rebuffer86646",
    "rebuffer86648",
    "rebuffer86651",
    "rebuffer86652",
    "rebuffer86654",
    "rebuffer86664",
    "rebuffer86683",
    "rebuffer86684",
    "rebuffer86685",
    "rebuffer86892",
    "rebuffer86898",
    "rebuffer86921",
    "rebuffer86956",
    "rebuffer86959",
    "rebuffer87019",
    "rebuffer87022",
    "rebuffer87050",
    "rebuffer871",
    "rebuffer87318",
    "rebuffer87323",
    "rebuffer87338",
    "rebuffer881",
    "rebuffer885",
    "rebuffer8929",
    "rebuffer893",
    "rebuffer896",
    "rebuffer906",
    "rebuffer9181",
    "rebuffer9184",
    "rebuffer9450",
    "rebuffer9457",
    "rebuffer9458",
    "rebuffer9599",
    "rebuffer9725",
    "rebuffer9749",
    "rebuffer9753",
    "rebuffer9792",
    "rebuffer9793",
    "rebuffer9832",
    "rebuffer9840",
    "remap44253",
    "remap44396",
    "remap44937",
    "remap46185",
    "remap46186",
    "remap48515",
    "remap48632",
    "remap48661",
    "remap48673",
    "remap48680",
    "remap48723",
    "remap48742",
    "remap48753",
    "remap48761",
    "remap48794",
    "remap48833",
    "remap48860",
    "remap48861",
    "remap48894",
    "remap48897",
    "remap48921",
    "remap48930",
    "remap49053",
    "remap49130",
    "remap49145",
    "remap49150",
    "remap49528",
    "remap49646",
    "remap49825",
    "remap49891",
    "remap50995",
    "remap51058",
    "remap51059",
    "remap51060",
    "remap51077",
    "remap51124",
    "remap51229",
    "remap51594",
    "remap51703",
    "remap51957",
    "remap85818",
    "remap85836",
    "remap85839",
    "remap85846",
    "remap85853",
    "remap85885",
    "remap85943",
    "remap85984",
    "remap85985",
    "remap86174",
    "remap86510",
    "remap86511",
    "remap86572",
    "remap93687",
    "remap93744",
    "remap93924",
    "remap93926",
    "remap94064",
    "remap94065",
    "remap94087",
    "remap94198",
    "remap94420",
    "remap94539",
    "remap94565",
    "remap94567",
    "remap94574",
    "remap94851",
    "remap94955",
    "remap95034",
    "remap95590",
    "remap96738",
    "remap97619",
    "remap97621",
    "remap97822"
]
