# Written by flow/eco1_frozen.py from the ECO stage's cell record (make eco1-frozen).
[frozen]
reason = "the netlist update removes start cells whose logic the patched netlist builds anew, and gives some another kind, which the legalizer may move; the ECO stage records each"
except = [
  "_35279_",
  "_35313_",
  "_36292_",
  "_36359_",
  "_36363_",
  "_36371_",
  "_36372_",
  "_36374_",
  "_36375_",
  "_36381_",
  "_36382_",
  "_36384_",
  "_36385_",
  "_36395_",
  "_36398_",
  "_36410_",
  "_36412_",
  "_36413_",
  "_36414_",
  "_36415_",
  "_36416_",
  "_36418_",
  "_36419_",
  "_36422_",
  "_36423_",
  "_36424_",
  "_36425_",
  "_36426_",
  "_36432_",
  "_36433_",
  "_36441_",
  "_36448_",
  "_36450_",
  "_36465_",
  "_36466_",
  "_36467_",
  "_36482_",
  "_36483_",
  "_36484_",
  "_36497_",
  "_36498_",
  "_36507_",
  "_36508_",
  "_36509_",
  "_36522_",
  "_36527_",
  "_36528_",
  "_36573_",
  "_36578_",
  "_36583_",
  "_36588_",
  "_36593_",
  "_36598_",
  "_36603_",
  "_36608_",
  "_36613_",
  "_36618_",
  "_36623_",
  "_36628_",
  "_36633_",
  "_36638_",
  "_36643_",
  "_36648_",
  "_36653_",
  "_36658_",
  "_36663_",
  "_36668_",
  "_36673_",
  "_36678_",
  "_36683_",
  "_36688_",
  "_36693_",
  "_36698_",
  "_36703_",
  "_36708_",
  "_36713_",
  "_36718_",
  "_36723_",
  "_36728_",
  "_51532_",
  "_51535_",
  "_51548_",
  "_51577_",
  "_51585_",
  "_51592_",
  "_51618_",
  "_51719_",
  "_51720_",
  "_51721_",
  "_51738_",
  "_51740_",
  "_51748_",
  "_51763_",
  "_51774_",
  "hold11739",
  "hold11743",
  "rebuffer2626",
  "rebuffer3022",
  "rebuffer3941",
  "rebuffer3942",
]
