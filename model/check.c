#include <stdio.h>
#include <string.h>

#include "trellis_model.h"
#include "cost_table.h"

static int failures;

static void expect(const char *name, long long got, long long want)
{
    if (got != want) {
        printf("FAIL %s: got %lld, expected %lld\n", name, got, want);
        failures++;
    }
}

static void fill_probabilities(tm_probs prob, unsigned value)
{
    memset(prob, value, sizeof(tm_probs));
}

static void set_quant(struct tm_quant *quant, unsigned plane, unsigned step, unsigned recip,
                      unsigned round, unsigned mult)
{
    quant->plane = plane;
    quant->step[0] = quant->step[1] = (uint16_t)step;
    quant->recip[0] = quant->recip[1] = (uint16_t)recip;
    quant->round[0] = quant->round[1] = (uint16_t)round;
    quant->mult = (uint16_t)mult;
}

int main(void)
{
    static tm_probs prob;
    static tm_rates rate;
    struct tm_quant quant;
    struct tm_block_result result;
    int16_t coef[TM_POSITIONS];
    unsigned position;

    /* BRANCH COSTS */
    expect("cost of 128", BRANCH_COST[128], 256);
    expect("cost of 1", BRANCH_COST[1], 2048);
    expect("cost of 0", BRANCH_COST[0], 2048);
    expect("cost of 255", BRANCH_COST[255], 1);
    expect("cost of 2", BRANCH_COST[2], 1792);

    /* TOKEN COSTS */
    fill_probabilities(prob, 128);
    expect("EOB at 128", tm_token_cost(prob[0][0][0], TOKEN_EOB, 0), 256);
    expect("TWO at 128", tm_token_cost(prob[0][0][0], TOKEN_TWO, 0), 1280);
    expect("CAT6 at 128", tm_token_cost(prob[0][0][0], TOKEN_CAT6, 0), 1792);
    expect("TWO after zero", tm_token_cost(prob[0][0][0], TOKEN_TWO, 1), 1024);
    expect("extra bits of 128", tm_extra_cost(128), 3 + 3 + 19 + 40 + 99 + 434 + 336 + 292 + 271 + 250 + 259);
    expect("extra bits of 5", tm_extra_cost(5), 176);
    fill_probabilities(prob, 255);
    expect("ZERO at 255", tm_token_cost(prob[0][0][0], TOKEN_ZERO, 0), 2049);
    expect("TWO at 255 above 4095", tm_token_cost(prob[0][0][0], TOKEN_TWO, 0), 3 * 2048 + 2);
    expect("CAT6 at 255 saturates", tm_token_cost(prob[0][0][0], TOKEN_CAT6, 0), 8191);
    fill_probabilities(prob, 0);
    expect("ONE at 0 as at 1", tm_token_cost(prob[0][0][0], TOKEN_ONE, 0), 1 + 1 + 2048);

    /* ARITHMETIC */
    expect("level of 300", tm_rounded_level(300, 655, 50), 3);
    expect("level clamps", tm_rounded_level(32768, 65535, 65535), 2047);
    expect("distortion saturates", tm_distortion(8192, 0, 64, 65535), 16777215);
    expect("distortion of 30", tm_distortion(50, 1, 20, 65535), 900);
    expect("distortion of a large error", tm_distortion(0, 2047, 2047, 65535), 16777215);

    /* END OF BLOCK BLOCKED BY L = 3 */
    fill_probabilities(prob, 128);
    tm_build_rates(prob, rate);
    memset(coef, 0, sizeof coef);
    coef[0] = 300;
    set_quant(&quant, 3, 100, 655, 50, 1);
    tm_block(rate, &quant, coef, 0, &result);
    expect("L3 cost", result.cost, 1792);
    expect("L3 eob", result.eob, 1);
    expect("L3 level 0", result.level[0], 2);

    /* ALL-ZERO BLOCK */
    memset(coef, 0, sizeof coef);
    set_quant(&quant, 3, 20, 3277, 0, 65535);
    tm_block(rate, &quant, coef, 2, &result);
    expect("zero block cost", result.cost, 256);
    expect("zero block eob", result.eob, 0);
    quant.plane = 0;
    coef[0] = -1000;
    tm_block(rate, &quant, coef, 0, &result);
    expect("zero type 0 block cost", result.cost, 256);
    expect("zero type 0 block eob", result.eob, 1);
    expect("zero type 0 block level 0", result.level[0], 0);

    /* SINGLE COEFFICIENT */
    memset(coef, 0, sizeof coef);
    coef[3] = -50;
    set_quant(&quant, 2, 20, 3277, 0, 65535);
    tm_block(rate, &quant, coef, 1, &result);
    expect("single cost", result.cost, 2660);
    expect("single eob", result.eob, 4);
    for (position = 0; position < TM_POSITIONS; position++)
        expect("single level", result.level[position], position == 3 ? -2 : 0);

    /* SATURATED DISTORTION, LEVELS KEPT */
    for (position = 0; position < TM_POSITIONS; position++)
        coef[position] = 8192;
    set_quant(&quant, 3, 64, 1024, 0, 65535);
    tm_block(rate, &quant, coef, 0, &result);
    expect("kept cost", result.cost, 16 * (1792 + 256 + 2006));
    expect("kept eob", result.eob, 16);
    for (position = 0; position < TM_POSITIONS; position++)
        expect("kept level", result.level[position], 128);

    /* SATURATED ZERO SUFFIX */
    /* Every d(0) saturates, so end of block at 0 sums past 2^28 and wins only if the metric wraps */
    for (position = 0; position < TM_POSITIONS; position++)
        coef[position] = -32767;
    set_quant(&quant, 3, 2047, 2, 0, 65535);
    tm_block(rate, &quant, coef, 0, &result);
    expect("suffix cost", result.cost, 16777215);
    expect("suffix eob", result.eob, 16);
    for (position = 0; position < TM_POSITIONS; position++)
        expect("suffix level", result.level[position], 0);

    if (failures) {
        printf("model check: %d failures\n", failures);
        return 1;
    }
    printf("model check: all passed\n");
    return 0;
}
