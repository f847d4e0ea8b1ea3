# written by flow/muscatine_bhs4_eco1/patch.tcl: cells that the ECO removed from the start layout, and the
# clock tree's new sinks and buffer; the configuration includes this copy, and sign-off compares it with the
# one that the ECO stage writes in build/muscatine_bhs4_eco1/pnr
[frozen]
except = [
    # swept: the changed registers' old read mux and access decode, which drive nothing after the patch
    "_3679_",
    "load_slew17461",
    "load_slew17462",
    "load_slew18260",
    "load_slew18262",
    "load_slew18264",
    "load_slew18265",
    "load_slew18337",
    "load_slew18365",
    "load_slew18366",
    "load_slew18368",
    "load_slew18370",
    "load_slew18377",
    "rebuffer10300",
    "rebuffer10301",
    "rebuffer10304",
    "rebuffer10305",
    "rebuffer10306",
    "rebuffer10307",
    "rebuffer10309",
    "rebuffer10310",
    "rebuffer10311",
    "rebuffer10313",
    "rebuffer10314",
    "rebuffer10315",
    "rebuffer10317",
    "rebuffer10318",
    "rebuffer10319",
    "rebuffer10320",
    "rebuffer10321",
    "rebuffer10323",
    "rebuffer10324",
    "rebuffer10325",
    "rebuffer10326",
    "rebuffer10327",
    "rebuffer10328",
    "rebuffer10329",
    "rebuffer10330",
    "rebuffer10331",
    "rebuffer10332",
    "rebuffer10333",
    "rebuffer10335",
    "rebuffer10337",
    "rebuffer10338",
    "rebuffer10339",
    "rebuffer10340",
    "rebuffer10341",
    "rebuffer10342",
    "rebuffer10343",
    "rebuffer10344",
    "rebuffer10345",
    "rebuffer10346",
    "rebuffer10347",
    "rebuffer10348",
    "rebuffer10349",
    "rebuffer10350",
    "rebuffer10351",
    "rebuffer10352",
    "rebuffer10353",
    "rebuffer10354",
    "rebuffer10355",
    "rebuffer10356",
    "rebuffer10357",
    "rebuffer10358",
    "rebuffer10359",
    "rebuffer10360",
    "rebuffer10361",
    "rebuffer10362",
    "rebuffer10363",
    "rebuffer10364",
    "rebuffer10365",
    "rebuffer10366",
    "rebuffer10367",
    "rebuffer10368",
    "rebuffer10369",
    "rebuffer10370",
    "rebuffer10371",
    "rebuffer10372",
    "rebuffer10373",
    "rebuffer10374",
    "rebuffer10376",
    "rebuffer10377",
    "rebuffer10378",
    "rebuffer10379",
    "rebuffer11053",
    "rebuffer11054",
    "rebuffer11055",
    "rebuffer11057",
    "rebuffer11058",
    "rebuffer11060",
    "rebuffer11061",
    "rebuffer11062",
    "rebuffer11064",
    "rebuffer11067",
    "rebuffer11068",
    "rebuffer11069",
    "rebuffer11070",
    "rebuffer11071",
    "rebuffer11072",
    "rebuffer11073",
    "rebuffer11074",
    "rebuffer11075",
    "rebuffer11076",
    "rebuffer11077",
    "rebuffer11078",
    "rebuffer11079",
    "rebuffer11080",
    "rebuffer11081",
    "rebuffer11082",
    "rebuffer11083",
    "rebuffer11084",
    "rebuffer11085",
    "rebuffer11086",
    "rebuffer11087",
    "rebuffer11089",
    "rebuffer11090",
    "rebuffer11091",
    "rebuffer11094",
    "rebuffer11096",
    "rebuffer11097",
    "rebuffer11098",
    "rebuffer11102",
    "rebuffer11106",
    "rebuffer11107",
    "rebuffer11108",
    "rebuffer11109",
    "rebuffer11110",
    "rebuffer11111",
    "rebuffer11112",
    "rebuffer11113",
    "rebuffer11114",
    "rebuffer11115",
    "rebuffer11116",
    "rebuffer11117",
    "rebuffer11530",
    "rebuffer11531",
    "rebuffer11533",
    "rebuffer11534",
    "rebuffer11535",
    "rebuffer11536",
    "rebuffer11537",
    "rebuffer11538",
    "rebuffer11539",
    "rebuffer11541",
    "rebuffer11542",
    "rebuffer11543",
    "rebuffer11544",
    "rebuffer11545",
    "rebuffer11546",
    "rebuffer11547",
    "rebuffer11548",
    "rebuffer11549",
    "rebuffer11550",
    "rebuffer11551",
    "rebuffer11552",
    "rebuffer11553",
    "rebuffer11554",
    "rebuffer11555",
    "rebuffer11557",
    "rebuffer11558",
    "rebuffer11559",
    "rebuffer11560",
    "rebuffer11561",
    "rebuffer11562",
    "rebuffer11563",
    "rebuffer11564",
    "rebuffer11565",
    "rebuffer11566",
    "rebuffer11567",
    "rebuffer11568",
    "rebuffer11569",
    "rebuffer11570",
    "rebuffer11571",
    "rebuffer11572",
    "rebuffer11573",
    "rebuffer11574",
    "rebuffer11575",
    "rebuffer11576",
    "rebuffer11577",
    "rebuffer11578",
    "rebuffer11583",
    "rebuffer11585",
    "rebuffer11587",
    "rebuffer11591",
    "rebuffer11594",
    "rebuffer11595",
    "rebuffer11597",
    "rebuffer11598",
    "rebuffer11599",
    "rebuffer12109",
    "rebuffer12110",
    "rebuffer12112",
    "rebuffer12115",
    "rebuffer12117",
    "rebuffer12119",
    "rebuffer12120",
    "rebuffer12122",
    "rebuffer12123",
    "rebuffer12124",
    "rebuffer12125",
    "rebuffer12126",
    "rebuffer12127",
    "rebuffer12128",
    "rebuffer12129",
    "rebuffer12624",
    "rebuffer12625",
    "rebuffer12626",
    "rebuffer12627",
    "rebuffer12628",
    "rebuffer12629",
    "rebuffer12630",
    "rebuffer12631",
    "rebuffer12632",
    "rebuffer12633",
    "rebuffer12883",
    "rebuffer12885",
    "rebuffer12886",
    "rebuffer12887",
    "rebuffer13044",
    "rebuffer13149",
    "rebuffer13150",
    "rebuffer13151",
    "rebuffer13152",
    "rebuffer13153",
    "rebuffer13154",
    "rebuffer13155",
    "rebuffer13156",
    "rebuffer13157",
    "rebuffer13158",
    "rebuffer13159",
    "rebuffer13160",
    "rebuffer13161",
    "rebuffer14401",
    "rebuffer16263",
    "rebuffer16264",
    "rebuffer16265",
    "rebuffer16266",
    "rebuffer16267",
    "rebuffer16268",
    "rebuffer16269",
    "rebuffer16271",
    "rebuffer16376",
    "rebuffer16377",
    "rebuffer16380",
    "rebuffer16463",
    "rebuffer16464",
    "rebuffer16465",
    "rebuffer16529",
    "rebuffer16532",
    "rebuffer16533",
    "rebuffer16534",
    "rebuffer16535",
    "rebuffer16536",
    "rebuffer16538",
    "rebuffer16539",
    "rebuffer16540",
    "rebuffer16541",
    "rebuffer16542",
    "rebuffer16543",
    "rebuffer16655",
    "rebuffer16656",
    "rebuffer16699",
    "rebuffer16811",
    "rebuffer1854",
    "rebuffer1870",
    "rebuffer1871",
    "rebuffer19487",
    "rebuffer19488",
    "rebuffer19574",
    "rebuffer19575",
    "rebuffer19697",
    "rebuffer19698",
    "rebuffer19699",
    "rebuffer19701",
    "rebuffer19702",
    "rebuffer19703",
    "rebuffer19793",
    "rebuffer19794",
    "rebuffer19795",
    "rebuffer19917",
    "rebuffer19918",
    "rebuffer19919",
    "rebuffer19920",
    "rebuffer19921",
    "rebuffer21584",
    "rebuffer21706",
    "rebuffer2247",
    "rebuffer2259",
    "rebuffer2262",
    "rebuffer8351",
    "rebuffer8963",
    "rebuffer8964",
    "rebuffer8972",
    "rebuffer8973",
    "rebuffer8974",
    "rebuffer8976",
    "rebuffer8977",
    "rebuffer9663",
    "rebuffer9670",
    "rebuffer9672",
    "rebuffer9675",
    "rebuffer9677",
    "rebuffer9678",
    "rebuffer9679",
    "rebuffer9684",
    "rebuffer9685",
    "rebuffer9689",
    "rebuffer9690",
    "rebuffer9691",
    "rebuffer9692",
    "rebuffer9693",
    "rebuffer9694",
    "rebuffer9696",
    "rebuffer9697",
    "rebuffer9698",
    "rebuffer9699",
    "rebuffer9700",
    "rebuffer9705",
    "rebuffer9706",
    "rebuffer9707",
    "remap20472",
    "remap20473",
    "remap20541",
    "remap20637",
    "remap20638",
    "remap20639",
    "remap20640",
    "remap20642",
    "remap20647",
    "remap20648",
    "remap20649",
    "remap20650",
    "remap20657",
    "remap20701",
    "remap20702",
    "remap20703",
    "remap20704",
    "remap20712",
    "remap20713",
    "remap20830",
    "remap20831",
    "remap20835",
    "remap20844",
    "remap20952",
    "remap20957",
    "remap20975",
    "remap20977",
    "remap20978",
    "remap21085",
    "remap21089",
    "remap21090",
    "remap21091",
    "remap21092",
    "remap21128",
    "remap21130",
    "remap21174",
    "remap21175",
    "remap21230",
    "remap21231",
    "remap21233",
    "remap21234",
    "remap21235",
    "u_registers._2244_",
    "u_registers._2256_",
    "u_registers._2517_",
    "u_registers._2522_",
    "u_registers._2525_",
    "u_registers._2527_",
    "u_registers._2528_",
    "u_registers._2529_",
    "u_registers._2530_",
    "u_registers._2538_",
    "u_registers._2539_",
    "u_registers._2555_",
    "u_registers._2558_",
    "u_registers._2560_",
    "u_registers._2561_",
    "u_registers._2563_",
    "u_registers._2565_",
    "u_registers._2566_",
    "u_registers._2567_",
    "u_registers._2568_",
    "u_registers._2569_",
    "u_registers._2570_",
    "u_registers._2571_",
    "u_registers._2572_",
    "u_registers._2574_",
    "u_registers._2575_",
    "u_registers._2577_",
    "u_registers._2578_",
    "u_registers._2581_",
    "u_registers._2583_",
    "u_registers._2584_",
    "u_registers._2585_",
    "u_registers._2587_",
    "u_registers._2588_",
    "u_registers._2590_",
    "u_registers._2592_",
    "u_registers._2593_",
    "u_registers._2594_",
    "u_registers._2595_",
    "u_registers._2596_",
    "u_registers._2603_",
    "u_registers._2604_",
    "u_registers._2605_",
    "u_registers._2606_",
    "u_registers._2607_",
    "u_registers._2608_",
    "u_registers._2609_",
    "u_registers._2610_",
    "u_registers._2611_",
    "u_registers._2613_",
    "u_registers._2614_",
    "u_registers._2615_",
    "u_registers._2616_",
    "u_registers._2617_",
    "u_registers._2618_",
    "u_registers._2619_",
    "u_registers._2620_",
    "u_registers._2621_",
    "u_registers._2622_",
    "u_registers._2623_",
    "u_registers._2624_",
    "u_registers._2625_",
    "u_registers._2626_",
    "u_registers._2627_",
    "u_registers._2628_",
    "u_registers._2629_",
    "u_registers._2630_",
    "u_registers._2631_",
    "u_registers._2632_",
    "u_registers._2633_",
    "u_registers._2634_",
    "u_registers._2635_",
    "u_registers._2636_",
    "u_registers._2637_",
    "u_registers._2638_",
    "u_registers._2639_",
    "u_registers._2640_",
    "u_registers._2641_",
    "u_registers._2642_",
    "u_registers._2643_",
    "u_registers._2644_",
    "u_registers._2645_",
    "u_registers._2646_",
    "u_registers._2647_",
    "u_registers._2648_",
    "u_registers._2649_",
    "u_registers._2650_",
    "u_registers._2651_",
    "u_registers._2652_",
    "u_registers._2653_",
    "u_registers._2654_",
    "u_registers._2655_",
    "u_registers._2656_",
    "u_registers._2657_",
    "u_registers._2658_",
    "u_registers._2659_",
    "u_registers._2660_",
    "u_registers._2661_",
    "u_registers._2662_",
    "u_registers._2663_",
    "u_registers._2664_",
    "u_registers._2665_",
    "u_registers._2666_",
    "u_registers._2667_",
    "u_registers._2668_",
    "u_registers._2669_",
    "u_registers._2670_",
    "u_registers._2671_",
    "u_registers._2672_",
    "u_registers._2673_",
    "u_registers._2674_",
    "u_registers._2675_",
    "u_registers._2676_",
    "u_registers._2677_",
    "u_registers._2678_",
    "u_registers._2679_",
    "u_registers._2680_",
    "u_registers._2681_",
    "u_registers._2682_",
    "u_registers._2683_",
    "u_registers._2684_",
    "u_registers._2685_",
    "u_registers._2686_",
    "u_registers._2687_",
    "u_registers._2688_",
    "u_registers._2689_",
    "u_registers._2690_",
    "u_registers._2691_",
    "u_registers._2692_",
    "u_registers._2693_",
    "u_registers._2694_",
    "u_registers._2695_",
    "u_registers._2696_",
    "u_registers._2697_",
    "u_registers._2698_",
    "u_registers._2699_",
    "u_registers._2700_",
    "u_registers._2701_",
    "u_registers._2702_",
    "u_registers._2703_",
    "u_registers._2704_",
    "u_registers._2705_",
    "u_registers._2706_",
    "u_registers._2707_",
    "u_registers._2708_",
    "u_registers._2709_",
    "u_registers._2710_",
    "u_registers._2711_",
    "u_registers._2712_",
    "u_registers._2713_",
    "u_registers._2714_",
    "u_registers._2715_",
    "u_registers._2716_",
    "u_registers._2717_",
    "u_registers._2718_",
    "u_registers._2719_",
    "u_registers._2720_",
    "u_registers._2721_",
    "u_registers._2722_",
    "u_registers._2723_",
    "u_registers._2724_",
    "u_registers._2725_",
    "u_registers._2726_",
    "u_registers._2727_",
    "u_registers._2728_",
    "u_registers._2729_",
    "u_registers._2730_",
    "u_registers._2731_",
    "u_registers._2732_",
    "u_registers._2733_",
    "u_registers._2734_",
    "u_registers._2735_",
    "u_registers._2736_",
    "u_registers._2737_",
    "u_registers._2738_",
    "u_registers._2739_",
    "u_registers._2740_",
    "u_registers._2741_",
    "u_registers._2742_",
    "u_registers._2743_",
    "u_registers._2744_",
    "u_registers._2746_",
    "u_registers._2750_",
    "u_registers._2751_",
    "u_registers._2752_",
    "u_registers._2753_",
    "u_registers._2754_",
    "u_registers._2755_",
    "u_registers._2756_",
    "u_registers._2757_",
    "u_registers._2758_",
    "u_registers._2759_",
    "u_registers._2760_",
    "u_registers._2761_",
    "u_registers._2762_",
    "u_registers._2763_",
    "u_registers._2764_",
    "u_registers._2765_",
    "u_registers._2766_",
    "u_registers._2767_",
    "u_registers._2768_",
    "u_registers._2769_",
    "u_registers._2770_",
    "u_registers._2771_",
    "u_registers._2772_",
    "u_registers._2773_",
    "u_registers._2774_",
    "u_registers._2775_",
    "u_registers._2776_",
    "u_registers._2777_",
    "u_registers._2778_",
    "u_registers._2779_",
    "u_registers._2780_",
    "u_registers._2781_",
    "u_registers._2782_",
    "u_registers._2783_",
    "u_registers._2784_",
    "u_registers._2785_",
    "u_registers._2786_",
    "u_registers._2787_",
    "u_registers._2788_",
    "u_registers._2789_",
    "u_registers._2790_",
    "u_registers._2791_",
    "u_registers._2792_",
    "u_registers._2793_",
    "u_registers._2794_",
    "u_registers._2795_",
    "u_registers._2796_",
    "u_registers._2797_",
    "u_registers._2798_",
    "u_registers._2799_",
    "u_registers._2800_",
    "u_registers._2801_",
    "u_registers._2802_",
    "u_registers._2803_",
    "u_registers._2804_",
    "u_registers._2805_",
    "u_registers._2806_",
    "u_registers._2807_",
    "u_registers._2808_",
    "u_registers._2809_",
    "u_registers._2810_",
    "u_registers._2811_",
    "u_registers._2812_",
    "u_registers._2813_",
    "u_registers._2814_",
    "u_registers._2815_",
    "u_registers._2816_",
    "u_registers._2817_",
    "u_registers._2818_",
    "u_registers._2819_",
    "u_registers._2820_",
    "u_registers._2821_",
    "u_registers._2822_",
    "u_registers._2823_",
    "u_registers._2824_",
    "u_registers._2825_",
    "u_registers._2826_",
    "u_registers._2827_",
    "u_registers._2828_",
    "u_registers._2829_",
    "u_registers._2830_",
    "u_registers._2831_",
    "u_registers._2832_",
    "u_registers._2833_",
    "u_registers._2834_",
    "u_registers._2835_",
    "u_registers._2836_",
    "u_registers._2837_",
    "u_registers._2838_",
    "u_registers._2839_",
    "u_registers._2840_",
    "u_registers._2841_",
    "u_registers._2842_",
    "u_registers._2843_",
    "u_registers._2844_",
    "u_registers._2845_",
    "u_registers._2846_",
    "u_registers._2847_",
    "u_registers._2848_",
    "u_registers._2849_",
    "u_registers._2850_",
    "u_registers._2851_",
    "u_registers._2852_",
    "u_registers._2853_",
    "u_registers._2854_",
    "u_registers._2855_",
    "u_registers._2856_",
    "u_registers._2857_",
    "u_registers._2858_",
    "u_registers._2860_",
    "u_registers._2862_",
    "u_registers._2863_",
    "u_registers._2864_",
    "u_registers._2865_",
    "u_registers._2866_",
    "u_registers._2867_",
    "u_registers._2868_",
    "u_registers._2869_",
    "u_registers._2870_",
    "u_registers._2871_",
    "u_registers._2872_",
    "u_registers._2874_",
    "u_registers._2875_",
    "u_registers._2876_",
    "u_registers._2877_",
    "u_registers._2878_",
    "u_registers._2879_",
    "u_registers._2880_",
    "u_registers._2881_",
    "u_registers._2882_",
    "u_registers._2883_",
    "u_registers._2884_",
    "u_registers._2885_",
    "u_registers._2886_",
    "u_registers._2887_",
    "u_registers._2888_",
    "u_registers._2889_",
    "u_registers._2890_",
    "u_registers._2891_",
    "u_registers._2892_",
    "u_registers._2893_",
    "u_registers._2894_",
    "u_registers._2895_",
    "u_registers._2896_",
    "u_registers._2897_",
    "u_registers._2898_",
    "u_registers._2899_",
    "u_registers._2900_",
    "u_registers._2901_",
    "u_registers._2903_",
    "u_registers._2904_",
    "u_registers._2905_",
    "u_registers._2906_",
    "u_registers._2907_",
    "u_registers._2908_",
    "u_registers._2909_",
    "u_registers._2910_",
    "u_registers._2911_",
    "u_registers._2912_",
    "u_registers._2913_",
    "u_registers._2914_",
    "u_registers._2915_",
    "u_registers._2918_",
    "u_registers._2919_",
    "u_registers._2920_",
    "u_registers._2921_",
    "u_registers._2922_",
    "u_registers._2923_",
    "u_registers._2924_",
    "u_registers._2925_",
    "u_registers._2926_",
    "u_registers._2927_",
    "u_registers._2928_",
    "u_registers._2929_",
    "u_registers._2930_",
    "u_registers._2931_",
    "u_registers._2932_",
    "u_registers._2933_",
    "u_registers._2934_",
    "u_registers._2935_",
    "u_registers._2936_",
    "u_registers._2937_",
    "u_registers._2938_",
    "u_registers._2939_",
    "u_registers._2940_",
    "u_registers._2941_",
    "u_registers._2942_",
    "u_registers._2943_",
    "u_registers._2944_",
    "u_registers._2945_",
    "u_registers._2946_",
    "u_registers._2947_",
    "u_registers._2948_",
    "u_registers._2949_",
    "u_registers._2950_",
    "u_registers._2951_",
    "u_registers._2952_",
    "u_registers._2953_",
    "u_registers._2954_",
    "u_registers._2955_",
    "u_registers._2956_",
    "u_registers._2957_",
    "u_registers._2958_",
    "u_registers._2959_",
    "u_registers._2960_",
    "u_registers._2961_",
    "u_registers._2962_",
    "u_registers._2963_",
    "u_registers._2964_",
    "u_registers._2965_",
    "u_registers._2966_",
    "u_registers._2967_",
    "u_registers._2968_",
    "u_registers._2969_",
    "u_registers._2970_",
    "u_registers._2971_",
    "u_registers._2972_",
    "u_registers._2973_",
    "u_registers._2974_",
    "u_registers._2975_",
    "u_registers._2976_",
    "u_registers._2977_",
    "u_registers._2978_",
    "u_registers._2979_",
    "u_registers._2982_",
    "u_registers._2983_",
    "u_registers._2984_",
    "u_registers._2985_",
    "u_registers._2986_",
    "u_registers._2987_",
    "u_registers._2988_",
    "u_registers._2990_",
    "u_registers._2991_",
    "u_registers._2992_",
    "u_registers._2993_",
    "u_registers._2995_",
    "u_registers._2996_",
    "u_registers._2997_",
    "u_registers._2998_",
    "u_registers._2999_",
    "u_registers._3000_",
    "u_registers._3001_",
    "u_registers._3002_",
    "u_registers._3003_",
    "u_registers._3004_",
    "u_registers._3005_",
    "u_registers._3006_",
    "u_registers._3007_",
    "u_registers._3008_",
    "u_registers._3009_",
    "u_registers._3010_",
    "u_registers._3011_",
    "u_registers._3012_",
    "u_registers._3013_",
    "u_registers._3014_",
    "u_registers._3015_",
    "u_registers._3016_",
    "u_registers._3017_",
    "u_registers._3018_",
    "u_registers._3019_",
    "u_registers._3020_",
    "u_registers._3021_",
    "u_registers._3022_",
    "u_registers._3023_",
    "u_registers._3024_",
    "u_registers._3025_",
    "u_registers._3026_",
    "u_registers._3027_",
    "u_registers._3028_",
    "u_registers._3029_",
    "u_registers._3030_",
    "u_registers._3031_",
    "u_registers._3032_",
    "u_registers._3033_",
    "u_registers._3035_",
    "u_registers._3036_",
    "u_registers._3037_",
    "u_registers._3038_",
    "u_registers._3039_",
    "u_registers._3040_",
    "u_registers._3041_",
    "u_registers._3042_",
    "u_registers._3043_",
    "u_registers._3044_",
    "u_registers._3046_",
    "u_registers._3047_",
    "u_registers._3048_",
    "u_registers._3049_",
    "u_registers._3050_",
    "u_registers._3051_",
    "u_registers._3052_",
    "u_registers._3053_",
    "u_registers._3054_",
    "u_registers._3055_",
    "u_registers._3056_",
    "u_registers._3057_",
    "u_registers._3058_",
    "u_registers._3059_",
    "u_registers._3060_",
    "u_registers._3061_",
    "u_registers._3062_",
    "u_registers._3063_",
    "u_registers._3064_",
    "u_registers._3065_",
    "u_registers._3066_",
    "u_registers._3067_",
    "u_registers._3069_",
    "u_registers._3070_",
    "u_registers._3071_",
    "u_registers._3072_",
    "u_registers._3073_",
    "u_registers._3074_",
    "u_registers._3075_",
    "u_registers._3076_",
    "u_registers._3077_",
    "u_registers._3078_",
    "u_registers._3079_",
    "u_registers._3080_",
    "u_registers._3081_",
    "u_registers._3082_",
    "u_registers._3083_",
    "u_registers._3084_",
    "u_registers._3085_",
    "u_registers._3086_",
    "u_registers._3087_",
    "u_registers._3088_",
    "u_registers._3089_",
    "u_registers._3090_",
    "u_registers._3091_",
    "u_registers._3093_",
    "u_registers._3094_",
    "u_registers._3095_",
    "u_registers._3096_",
    "u_registers._3097_",
    "u_registers._3098_",
    "u_registers._3099_",
    "u_registers._3100_",
    "u_registers._3101_",
    "u_registers._3102_",
    "u_registers._3103_",
    "u_registers._3104_",
    "u_registers._3105_",
    "u_registers._3106_",
    "u_registers._3107_",
    "u_registers._3108_",
    "u_registers._3109_",
    "u_registers._3111_",
    "u_registers._3112_",
    "u_registers._3114_",
    "u_registers._3115_",
    "u_registers._3116_",
    "u_registers._3117_",
    "u_registers._3118_",
    "u_registers._3119_",
    "u_registers._3120_",
    "u_registers._3121_",
    "u_registers._3122_",
    "u_registers._3124_",
    "u_registers._3125_",
    "u_registers._3126_",
    "u_registers._3127_",
    "u_registers._3128_",
    "u_registers._3129_",
    "u_registers._3130_",
    "u_registers._3131_",
    "u_registers._3132_",
    "u_registers._3133_",
    "u_registers._3134_",
    "u_registers._3135_",
    "u_registers._3136_",
    "u_registers._3138_",
    "u_registers._3139_",
    "u_registers._3140_",
    "u_registers._3141_",
    "u_registers._3142_",
    "u_registers._3143_",
    "u_registers._3144_",
    "u_registers._3145_",
    "u_registers._3146_",
    "u_registers._3147_",
    "u_registers._3148_",
    "u_registers._3149_",
    "u_registers._3150_",
    "u_registers._3151_",
    "u_registers._3152_",
    "u_registers._3154_",
    "u_registers._3155_",
    "u_registers._3156_",
    "u_registers._3157_",
    "u_registers._3158_",
    "u_registers._3159_",
    "u_registers._3160_",
    "u_registers._3161_",
    "u_registers._3162_",
    "u_registers._3163_",
    "u_registers._3164_",
    "u_registers._3165_",
    "u_registers._3166_",
    "u_registers._3167_",
    "u_registers._3169_",
    "u_registers._3170_",
    "u_registers._3171_",
    "u_registers._3172_",
    "u_registers._3174_",
    "u_registers._3176_",
    "u_registers._3177_",
    "u_registers._3178_",
    "u_registers._3179_",
    "u_registers._3180_",
    "u_registers._3181_",
    "u_registers._3182_",
    "u_registers._3183_",
    "u_registers._3184_",
    "u_registers._3185_",
    "u_registers._3186_",
    "u_registers._3188_",
    "u_registers._3189_",
    "u_registers._3190_",
    "u_registers._3193_",
    "u_registers._3195_",
    "u_registers._3196_",
    "u_registers._3198_",
    "u_registers._3199_",
    "u_registers._3200_",
    "u_registers._3201_",
    "u_registers._3202_",
    "u_registers._3203_",
    "u_registers._3204_",
    "u_registers._3205_",
    "u_registers._3206_",
    "u_registers._3207_",
    "u_registers._3208_",
    "u_registers._3209_",
    "u_registers._3210_",
    "u_registers._3212_",
    "u_registers._3213_",
    "u_registers._3214_",
    "u_registers._3215_",
    "u_registers._3216_",
    "u_registers._3217_",
    "u_registers._3218_",
    "u_registers._3219_",
    "u_registers._3220_",
    "u_registers._3221_",
    "u_registers._3222_",
    "u_registers._3223_",
    "u_registers._3224_",
    "u_registers._3225_",
    "u_registers._3226_",
    "u_registers._3227_",
    "u_registers._3228_",
    "u_registers._3229_",
    "u_registers._3230_",
    "u_registers._3231_",
    "u_registers._3232_",
    "u_registers._3233_",
    "u_registers._3234_",
    "u_registers._3235_",
    "u_registers._3236_",
    "u_registers._3237_",
    "u_registers._3238_",
    "u_registers._3239_",
    "u_registers._3240_",
    "u_registers._3241_",
    "u_registers._3242_",
    "u_registers._3243_",
    "u_registers._3244_",
    "u_registers._3245_",
    "u_registers._3246_",
    "u_registers._3248_",
    "u_registers._3249_",
    "u_registers._3250_",
    "u_registers._3251_",
    "u_registers._3252_",
    "u_registers._3253_",
    "u_registers._3254_",
    "u_registers._3255_",
    "u_registers._3256_",
    "u_registers._3257_",
    "u_registers._3258_",
    "u_registers._3259_",
    "u_registers._3260_",
    "u_registers._3261_",
    "u_registers._3262_",
    "u_registers._3263_",
    "u_registers._3265_",
    "u_registers._3266_",
    "u_registers._3267_",
    "u_registers._3268_",
    "u_registers._3269_",
    "u_registers._3270_",
    "u_registers._3271_",
    "u_registers._3272_",
    "u_registers._3273_",
    "u_registers._3274_",
    "u_registers._3275_",
    "u_registers._3276_",
    "u_registers._3277_",
    "u_registers._3278_",
    "u_registers._3280_",
    "u_registers._3281_",
    "u_registers._3282_",
    "u_registers._3283_",
    "u_registers._3285_",
    "u_registers._3287_",
    "u_registers._3288_",
    "u_registers._3289_",
    "u_registers._3290_",
    "u_registers._3291_",
    "u_registers._3292_",
    "u_registers._3293_",
    "u_registers._3294_",
    "u_registers._3295_",
    "u_registers._3296_",
    "u_registers._3297_",
    "u_registers._3298_",
    "u_registers._3299_",
    "u_registers._3300_",
    "u_registers._3301_",
    "u_registers._3302_",
    "u_registers._3303_",
    "u_registers._3306_",
    "u_registers._3307_",
    "u_registers._3308_",
    "u_registers._3326_",
    "u_registers._3327_",
    "u_registers._3328_",
    "u_registers._3329_",
    "u_registers._3330_",
    "u_registers._3331_",
    "u_registers._3332_",
    "u_registers._3333_",
    "u_registers._3334_",
    "u_registers._3335_",
    "u_registers._4394_",
    # the counter and stall flops, new sinks of clk_core, and the clock buffer that feeds only them
    "eco1_clock_buffer",
    "u_arbiter.event_stream_stall$_DFF_PP0_",
    "u_registers.stream_stalls_count[0]$_DFF_PP0_",
    "u_registers.stream_stalls_count[10]$_DFF_PP0_",
    "u_registers.stream_stalls_count[11]$_DFF_PP0_",
    "u_registers.stream_stalls_count[12]$_DFF_PP0_",
    "u_registers.stream_stalls_count[13]$_DFF_PP0_",
    "u_registers.stream_stalls_count[14]$_DFF_PP0_",
    "u_registers.stream_stalls_count[15]$_DFF_PP0_",
    "u_registers.stream_stalls_count[1]$_DFF_PP0_",
    "u_registers.stream_stalls_count[2]$_DFF_PP0_",
    "u_registers.stream_stalls_count[3]$_DFF_PP0_",
    "u_registers.stream_stalls_count[4]$_DFF_PP0_",
    "u_registers.stream_stalls_count[5]$_DFF_PP0_",
    "u_registers.stream_stalls_count[6]$_DFF_PP0_",
    "u_registers.stream_stalls_count[7]$_DFF_PP0_",
    "u_registers.stream_stalls_count[8]$_DFF_PP0_",
    "u_registers.stream_stalls_count[9]$_DFF_PP0_",
]
